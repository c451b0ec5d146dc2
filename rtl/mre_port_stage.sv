module mre_port_stage
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  copy_valid,
  input  logic [DESC_WIDTH-1:0] copy_data,
  input  logic                  open_request,
  input  logic                  ready,
  output logic                  valid,
  output logic [DESC_WIDTH-1:0] data,
  output logic                  credit
);

  localparam int DEPTH = ENQ_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int READ_COPIES = 4;
  localparam int READ_BITS = DESC_WIDTH / READ_COPIES;
  localparam logic [DEPTH-1:0] FIRST = DEPTH'(1);

  logic [DESC_WIDTH-1:0]  entry [DEPTH];
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_last;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_held;
  logic [COUNT_WIDTH-1:0] count_popped;
  logic                   valid_held;
  logic                   valid_popped;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select);
    rotate = {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  // entries
  // The copy comes straight from the port's register at the spine centre, and the arbiter
  // grants only against a credit, so the entry at the write pointer is always free.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    mre_clock_gate u_gate (
      .clk(clk),
      .enable((copy_valid & write_select[i]) | !rst_n),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= copy_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_select <= FIRST;
    else if (copy_valid)
      write_select <= rotate(write_select);
  end

  // Both outcomes of the handshake are prepared from registers, with the reset folded in, so
  // the ready pin only selects between them at the D pins of the read pointers, the count and
  // the valid register. valid carries the port gate: it is cleared on the first edge after
  // the synchronized reset falls and set only once the port is open.
  assign count_held = rst_n ? count + COUNT_WIDTH'(copy_valid) : '0;
  assign count_popped = rst_n ? count + COUNT_WIDTH'(copy_valid) - COUNT_WIDTH'(valid) : '0;
  assign valid_held = rst_n & open_request & (count_held != '0);
  assign valid_popped = rst_n & open_request & (count_popped != '0);

  always_ff @(posedge clk) begin
    count <= ready ? count_popped : count_held;
    valid <= ready ? valid_popped : valid_held;
  end

  // read pointer copies
  // Each copy selects a quarter of the copy's bits at the pins.
  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read
    logic [DEPTH-1:0] read_select;
    logic [DEPTH-1:0] select_held;
    logic [DEPTH-1:0] select_popped;

    assign select_held = rst_n ? read_select : FIRST;
    assign select_popped = !rst_n ? FIRST : valid ? rotate(read_select) : read_select;

    (* keep *)
    always_ff @(posedge clk) begin
      read_select <= ready ? select_popped : select_held;
    end

    always_comb begin
      data[c*READ_BITS +: READ_BITS] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        data[c*READ_BITS +: READ_BITS] = data[c*READ_BITS +: READ_BITS]
          | (entry[i][c*READ_BITS +: READ_BITS] & {READ_BITS{read_select[i]}});
      end
    end
  end

  // credit return
  // A pop shows as a move of the first read pointer copy, one edge later, so the ready pin
  // stays off the credit register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= FIRST;
      credit <= 1'b0;
    end else begin
      read_last <= g_read[0].read_select;
      credit <= g_read[0].read_select != read_last;
    end
  end

endmodule
