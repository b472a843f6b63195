// Settings transfer from hclk to clk_core, and status snapshots back.
// A write only marks the set dirty, so the bus never waits for clk_core. A dirty set is copied into a
// hold register and sent with a four-phase request, and it is sent again after further writes or once
// the clk_core domain leaves reset. Status travels back on a free-running handshake of its own.
module config_sync #(
  parameter int                        SETTINGS_WIDTH = 134,
  parameter int                        FRAMING_WIDTH = 22,
  parameter int                        STATUS_WIDTH = 394,
  parameter logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = '0
) (
  input  logic                      scan_en,

  input  logic                      hclk,
  input  logic                      host_reset_n,
  input  logic [SETTINGS_WIDTH-1:0] settings,
  input  logic                      settings_written,
  input  logic                      core_synced_n,
  output logic                      transfer_pending,
  output logic                      core_in_reset,
  output logic [STATUS_WIDTH-1:0]   status_snapshot,
  output logic                      snapshot_valid,

  input  logic                      clk_core,
  input  logic                      core_reset_n,
  output logic [SETTINGS_WIDTH-1:0] core_settings,
  output logic                      framing_update,
  input  logic [STATUS_WIDTH-1:0]   core_status
);

  localparam logic [1:0] SEND_IDLE = 2'd0;
  localparam logic [1:0] SEND_REQUEST = 2'd1;
  localparam logic [1:0] SEND_RELEASE = 2'd2;

  // Synchronizers
  logic core_out_of_reset;
  logic settings_request;
  logic settings_request_core;
  logic settings_acknowledge;
  logic settings_acknowledge_host;
  logic status_request;
  logic status_request_core;
  logic status_acknowledge;
  logic status_acknowledge_host;

  bit_sync u_core_reset_sync (
    .clk     (hclk),
    .data_in (core_synced_n),
    .data_out(core_out_of_reset)
  );

  bit_sync u_settings_request_sync (
    .clk     (clk_core),
    .data_in (settings_request),
    .data_out(settings_request_core)
  );

  bit_sync u_settings_acknowledge_sync (
    .clk     (hclk),
    .data_in (settings_acknowledge),
    .data_out(settings_acknowledge_host)
  );

  bit_sync u_status_request_sync (
    .clk     (clk_core),
    .data_in (status_request),
    .data_out(status_request_core)
  );

  bit_sync u_status_acknowledge_sync (
    .clk     (hclk),
    .data_in (status_acknowledge),
    .data_out(status_acknowledge_host)
  );

  assign core_in_reset = ~core_out_of_reset;

  // Settings sender on hclk
  logic [1:0]                send_state;
  logic                      dirty;
  logic                      load_hold;
  logic [SETTINGS_WIDTH-1:0] settings_hold;

  // Pending shows from the same hclk edge as core_in_reset, ahead of the dirty flop that keeps it
  assign load_hold = send_state == SEND_IDLE & dirty & core_out_of_reset & ~settings_acknowledge_host;
  assign transfer_pending = dirty | send_state != SEND_IDLE | core_in_reset;

  always_ff @(posedge hclk) begin
    if (!host_reset_n) begin
      send_state <= SEND_IDLE;
      settings_request <= 1'b0;
      dirty <= 1'b1;
    end else begin
      dirty <= settings_written | core_in_reset | (dirty & ~load_hold);
      case (send_state)
        SEND_IDLE: begin
          if (load_hold) begin
            settings_request <= 1'b1;
            send_state <= SEND_REQUEST;
          end
        end
        // A clk_core reset withdraws the request, and the set, still dirty, goes again afterwards
        SEND_REQUEST: begin
          if (settings_acknowledge_host || core_in_reset) begin
            settings_request <= 1'b0;
            send_state <= SEND_RELEASE;
          end
        end
        default: begin
          if (!settings_acknowledge_host) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // Hold register, loaded only while no request is out, so it is stable whenever clk_core takes it
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk        (hclk),
    .enable     (load_hold),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    settings_hold <= settings;
  end

  // Settings receiver on clk_core
  logic take_settings;
  logic settings_clk;

  assign take_settings = settings_request_core & ~settings_acknowledge;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      settings_acknowledge <= 1'b0;
      framing_update <= 1'b0;
    end else begin
      settings_acknowledge <= settings_request_core;
      framing_update <= take_settings & (settings_hold[FRAMING_WIDTH-1:0] != core_settings[FRAMING_WIDTH-1:0]);
    end
  end

  clock_gate u_settings_gate (
    .clk        (clk_core),
    .enable     (take_settings | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!core_reset_n) begin
      core_settings <= SETTINGS_RESET;
    end else begin
      core_settings <= settings_hold;
    end
  end

  // Status sender on clk_core
  logic                    take_status;
  logic [STATUS_WIDTH-1:0] status_hold;

  assign take_status = status_request_core & ~status_acknowledge & core_reset_n;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_core;
    end
  end

  // Status hold register
  logic status_clk;

  clock_gate u_status_gate (
    .clk        (clk_core),
    .enable     (take_status),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= core_status;
  end

  // Status receiver on hclk. The snapshot has no reset, so reads of it are held at zero by
  // snapshot_valid until one has arrived since hresetn and since clk_core left reset.
  // snapshot_valid drops from the same hclk edge as core_in_reset.
  logic capture_status;
  logic snapshot_clk;
  logic snapshot_arrived;

  assign capture_status = status_request & status_acknowledge_host;

  always_ff @(posedge hclk) begin
    if (!host_reset_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~status_acknowledge_host;
    end
  end

  always_ff @(posedge hclk) begin
    if (!host_reset_n || core_in_reset) begin
      snapshot_arrived <= 1'b0;
    end else if (capture_status) begin
      snapshot_arrived <= 1'b1;
    end
  end

  assign snapshot_valid = snapshot_arrived & core_out_of_reset;

  clock_gate u_snapshot_gate (
    .clk        (hclk),
    .enable     (capture_status),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= status_hold;
  end

endmodule
