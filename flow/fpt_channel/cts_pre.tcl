# Before the clock tree
source [file join [file dirname [info script]] .. common sram_clock.tcl]
source [file join [file dirname [info script]] .. common port_buffers.tcl]

::port_buffers BUFx4_ASAP7_75t_L
::sram_clock_detach
