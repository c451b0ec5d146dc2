module mre_reset_ctrl
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic [SLICE_COUNT-1:0] slice_rst_n,
  output logic [SLICE_COUNT-1:0] input_rst_n,
  output logic [PORT_COUNT-1:0]  arbiter_rst_n,
  output logic [PORT_COUNT-1:0]  port_rst_n,
  output logic                   control_rst_n,
  output logic [SLICE_COUNT-1:0] intake_open,
  output logic                   enqueue_open_request,
  output logic                   core_up
);

  logic rst_sync_n;
  logic slices_up;

  mre_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_sync_n)
  );

  // reset register tree
  // One register per slice and one per region of top logic, all one stage after the
  // synchronizer, so every part enters and leaves reset on the same edge. Each is placed
  // among its loads, and keep stops synthesis from merging them into one register that
  // would drive the whole die.
  for (genvar k = 0; k < SLICE_COUNT; k++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[k] <= rst_sync_n;
    end
  end

  for (genvar k = 0; k < SLICE_COUNT; k++) begin : g_input
    (* keep *)
    always_ff @(posedge clk) begin
      input_rst_n[k] <= rst_sync_n;
    end
  end

  for (genvar p = 0; p < PORT_COUNT; p++) begin : g_arbiter
    (* keep *)
    always_ff @(posedge clk) begin
      arbiter_rst_n[p] <= rst_sync_n;
    end
  end

  for (genvar p = 0; p < PORT_COUNT; p++) begin : g_port
    (* keep *)
    always_ff @(posedge clk) begin
      port_rst_n[p] <= rst_sync_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    control_rst_n <= rst_sync_n;
  end

  // same edge as the slice's own boundary reset register
  always_ff @(posedge clk) begin
    slices_up <= &slice_rst_n;
  end

  // port gates
  // They close on the edge after the synchronizer, ahead of any logic entering reset, and
  // open one edge after every slice's logic has left reset. The intake gates are one register
  // per port, placed beside its pins. The enqueue gates are the port stages' valid registers,
  // which take this request.
  for (genvar k = 0; k < SLICE_COUNT; k++) begin : g_intake
    (* keep *)
    always_ff @(posedge clk) begin
      intake_open[k] <= rst_sync_n & slices_up;
    end
  end

  assign enqueue_open_request = rst_sync_n & slices_up;

  (* keep *)
  always_ff @(posedge clk) begin
    core_up <= rst_sync_n & slices_up;
  end

endmodule
