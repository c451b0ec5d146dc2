module mre_port_stage
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  granted,
  input  logic [DESC_WIDTH-1:0] copy_data,
  input  logic                  open_request,
  input  logic                  ready,
  output logic                  valid,
  output logic [DESC_WIDTH-1:0] data,
  output logic                  credit
);

  localparam int DEPTH = ENQ_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int READ_COPIES = 8;
  localparam int READ_BITS = DESC_WIDTH / READ_COPIES;
  localparam int STATE_WIDTH = READ_COPIES * DEPTH + COUNT_WIDTH + 1;
  localparam logic [DEPTH-1:0] FIRST = DEPTH'(1);

  logic                                   copy_valid;
  logic [DESC_WIDTH-1:0]                  entry [DEPTH];
  logic [DEPTH-1:0]                       write_select;
  logic [DEPTH-1:0]                       read_last;
  logic [READ_COPIES-1:0][DEPTH-1:0]      read_select;
  logic [READ_COPIES-1:0][DEPTH-1:0]      read_held;
  logic [READ_COPIES-1:0][DEPTH-1:0]      read_popped;
  logic [COUNT_WIDTH-1:0]                 count;
  logic [COUNT_WIDTH-1:0]                 count_held;
  logic [COUNT_WIDTH-1:0]                 count_popped;
  logic                                   valid_held;
  logic                                   valid_popped;
  logic [STATE_WIDTH-1:0]                 state_next;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select);
    rotate = {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  // arrival
  // The copy comes straight from the port's register at the spine centre, on the edge after
  // its grant. Its valid is loaded here from the grant, beside the pointers and gates that
  // it drives, and the arbiter grants only against a credit, so the entry at the write
  // pointer is always free.
  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_valid <= 1'b0;
    else
      copy_valid <= granted;
  end

  // entries
  // Each entry is a register of its own block, as in the input buffer's queue: written into
  // one array under per-entry gated clocks, the entries read as a memory with several write
  // clocks, which a netlist reader that maps memories to registers leaves unmapped.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [DESC_WIDTH-1:0] data;

    mre_clock_gate u_gate (
      .clk(clk),
      .enable((copy_valid & write_select[i]) | !rst_n),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= copy_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_select <= FIRST;
    else if (copy_valid)
      write_select <= rotate(write_select);
  end

  // handshake state
  // Both outcomes of the handshake are prepared from registers, with the reset folded in, and
  // the ready pin only selects between them at the D pins of the read pointer copies, the
  // count and the valid register. The select is a module that synthesis keeps apart, or the
  // outcomes fold into enable and reset logic and the ready passes five gates (first
  // placement of the port stage). valid carries the port gate: it is cleared on the first
  // edge after the synchronized reset falls and set only once the port is open.
  assign count_held = rst_n ? count + COUNT_WIDTH'(copy_valid) : '0;
  assign count_popped = rst_n ? count + COUNT_WIDTH'(copy_valid) - COUNT_WIDTH'(valid) : '0;
  assign valid_held = rst_n & open_request & (count_held != '0);
  assign valid_popped = rst_n & open_request & (count_popped != '0);

  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read
    assign read_held[c] = rst_n ? read_select[c] : FIRST;
    assign read_popped[c] = !rst_n ? FIRST : valid ? rotate(read_select[c]) : read_select[c];
  end

  mre_ready_select #(
    .WIDTH(STATE_WIDTH)
  ) u_ready_select (
    .select(ready),
    .when_set({valid_popped, count_popped, read_popped}),
    .when_clear({valid_held, count_held, read_held}),
    .chosen(state_next)
  );

  // the read pointer copies stay apart, one for each eighth of the copy's bits
  (* keep *)
  always_ff @(posedge clk) begin
    {valid, count, read_select} <= state_next;
  end

  // pins
  always_comb begin
    for (int c = 0; c < READ_COPIES; c++) begin
      data[c*READ_BITS +: READ_BITS] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        data[c*READ_BITS +: READ_BITS] = data[c*READ_BITS +: READ_BITS]
          | (entry[i][c*READ_BITS +: READ_BITS] & {READ_BITS{read_select[c][i]}});
      end
    end
  end

  // credit return
  // A pop shows as a move of the first read pointer copy one edge later, so the ready pin
  // stays off the credit register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= FIRST;
      credit <= 1'b0;
    end else begin
      read_last <= read_select[0];
      credit <= read_select[0] != read_last;
    end
  end

endmodule
