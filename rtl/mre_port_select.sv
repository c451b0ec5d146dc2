module mre_port_select
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic [SLICE_COUNT-1:0] winner,
  input  logic [DESC_WIDTH-1:0]  head_data [SLICE_COUNT],
  output logic                   granted,
  output logic [DESC_WIDTH-1:0]  copy_data
);

  localparam int SELECT_COPIES = 4;
  localparam int SELECT_BITS = DESC_WIDTH / SELECT_COPIES;

  logic [DESC_WIDTH-1:0] selected;
  logic                  copy_clk;

  // grant copies
  // Each copy drives the selects of a quarter of the copy's bits, so no grant bit needs a
  // buffer tree across the crossbar column. keep stops synthesis from merging them.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    logic [SLICE_COUNT-1:0] grant;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        grant <= '0;
      else
        grant <= winner;
    end

    // crossbar select
    always_comb begin
      selected[c*SELECT_BITS +: SELECT_BITS] = '0;
      for (int k = 0; k < SLICE_COUNT; k++) begin
        selected[c*SELECT_BITS +: SELECT_BITS] = selected[c*SELECT_BITS +: SELECT_BITS]
          | (head_data[k][c*SELECT_BITS +: SELECT_BITS] & {SELECT_BITS{grant[k]}});
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      granted <= 1'b0;
    else
      granted <= winner != '0;
  end

  // port register
  mre_clock_gate u_copy_gate (
    .clk(clk),
    .enable(granted | !rst_n),
    .test_enable(scan_enable),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= selected;
  end

endmodule
