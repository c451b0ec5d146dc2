module mre_arbiter
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SLICE_COUNT-1:0] head_request,
  input  logic [SLICE_COUNT-1:0] next_request,
  input  logic [SLICE_COUNT-1:0] popping,
  input  logic                   credit_return,
  output logic [SLICE_COUNT-1:0] winner
);

  localparam int CREDIT_COUNT_WIDTH = $clog2(ENQ_DEPTH + 1);

  logic [SLICE_COUNT-1:0]        request;
  logic [SLICE_COUNT-1:0]        last_winner;
  logic [SLICE_COUNT-1:0]        after_last;
  logic [SLICE_COUNT-1:0]        masked_request;
  logic [CREDIT_COUNT_WIDTH-1:0] credits;
  logic                          credit_arrived;
  logic                          allow;
  logic                          granting;

  function automatic logic [SLICE_COUNT-1:0] lowest(input logic [SLICE_COUNT-1:0] bits);
    logic below;
    below = 1'b0;
    for (int k = 0; k < SLICE_COUNT; k++) begin
      lowest[k] = bits[k] & !below;
      below = below | bits[k];
    end
  endfunction

  // a head granted last cycle is popped at the end of this one, so its slice competes with
  // the copy behind it
  assign request = (head_request & ~popping) | (next_request & popping);

  // port stage credits
  // The credit from the port stage crosses the south row, so it lands in a register here
  // and counts from the next cycle.
  assign allow = (credits != '0) | credit_arrived;

  // round robin: slices after the last winner first, then from slice 0
  assign after_last = ~(last_winner | (last_winner - 1'b1));
  assign masked_request = request & after_last;

  always_comb begin
    if (!allow)
      winner = '0;
    else if (masked_request != '0)
      winner = lowest(masked_request);
    else
      winner = lowest(request);
  end

  assign granting = winner != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= {1'b1, {(SLICE_COUNT-1){1'b0}}};
      credits <= CREDIT_COUNT_WIDTH'(ENQ_DEPTH);
      credit_arrived <= 1'b0;
    end else begin
      if (granting)
        last_winner <= winner;
      credits <= credits + CREDIT_COUNT_WIDTH'(credit_arrived) - CREDIT_COUNT_WIDTH'(granting);
      credit_arrived <= credit_return;
    end
  end

endmodule
