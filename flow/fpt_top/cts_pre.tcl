# Before the clock tree
source [file join [file dirname [info script]] .. common port_buffers.tcl]

::port_buffers BUFx4_ASAP7_75t_L

# Clock wires on M5
set_wire_rc -clock -layer M5
