`timescale 1ns/1ps

module mre_slice_tb;

  localparam int DESC_BITS = mre_pkg::DESC_WIDTH;
  localparam int CREDIT_BITS = mre_pkg::CREDIT_WIDTH;
  localparam int SCAN_BITS = mre_pkg::SLICE_SCAN_CHAINS;
  localparam int NODES = mre_tb_pkg::NODES;

  localparam int CTL_BOUND = 16;
  localparam int RESET_CYCLES = mre_tb_pkg::RESET_CLK_CYCLES;
  localparam int SETTLE_CYCLES = 4;
  localparam int PENDING_WINDOW = 6;
  localparam int LANDING_WINDOW = 8;
  localparam int WATCHDOG_CYCLES = 20000;

  // slice register indices
  localparam logic [9:0] R_STATUS = mre_tb_pkg::R_STATUS[11:2];
  localparam logic [9:0] R_SCHED = mre_tb_pkg::R_SCHED[11:2];
  localparam logic [9:0] R_LIST_INDEX = mre_tb_pkg::R_LIST_INDEX[11:2];
  localparam logic [9:0] R_LIST_DATA = mre_tb_pkg::R_LIST_DATA[11:2];
  localparam logic [9:0] R_LIST_DATA_HIGH = mre_tb_pkg::R_LIST_DATA_HIGH[11:2];
  localparam logic [9:0] R_LIST_WRITE = mre_tb_pkg::R_LIST_WRITE[11:2];
  localparam logic [9:0] R_LIST_READ = mre_tb_pkg::R_LIST_READ[11:2];
  localparam logic [9:0] R_LIST_READ_HIGH = mre_tb_pkg::R_LIST_READ_HIGH[11:2];
  localparam logic [9:0] R_PARITY_ERRORS = mre_tb_pkg::R_PARITY_ERRORS[11:2];
  localparam logic [9:0] R_PARITY_NODE = mre_tb_pkg::R_PARITY_NODE[11:2];
  localparam logic [9:0] R_LOOP_ERRORS = mre_tb_pkg::R_LOOP_ERRORS[11:2];
  localparam logic [9:0] R_LOOP_HEAD = mre_tb_pkg::R_LOOP_HEAD[11:2];
  localparam int REGISTER_COUNT = 12;

  localparam logic [31:0] SCHED_RESET = mre_tb_pkg::SCHED_RESET;
  localparam logic [31:0] SCHED_FIELDS = 32'h03FF_03FF;
  localparam logic [31:0] SCHED_LEND_WEST = 32'h0000_0100;
  localparam logic [31:0] SCHED_LEND_EAST = 32'h0000_0200;
  localparam logic [31:0] SCHED_BORROW_512 = 32'h0200_0000;

  localparam int CREDIT_ZERO = 0;
  localparam int CREDIT_FREE = 1;
  localparam int CREDIT_SETTLING = 2;
  localparam int CREDIT_ALTERNATE = 3;
  localparam int CREDIT_WEST = 4;
  localparam int CREDIT_EAST = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic desc_in_valid = 1'b0;
  logic desc_in_ready;
  logic [DESC_BITS-1:0] desc_in_data = '0;

  logic copy_out_valid;
  logic [DESC_BITS-1:0] copy_out_data;
  logic copy_out_credit = 1'b0;

  logic ctl_valid = 1'b0;
  logic ctl_write = 1'b0;
  logic [9:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic ctl_done;
  logic [31:0] ctl_rdata;
  logic ctl_error;

  logic [CREDIT_BITS-1:0] credit_w_in = '0;
  logic [CREDIT_BITS-1:0] credit_w_out;
  logic [CREDIT_BITS-1:0] credit_e_in = '0;
  logic [CREDIT_BITS-1:0] credit_e_out;

  logic scan_enable = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  mre_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_in_valid(desc_in_valid),
    .desc_in_ready(desc_in_ready),
    .desc_in_data(desc_in_data),
    .copy_out_valid(copy_out_valid),
    .copy_out_data(copy_out_data),
    .copy_out_credit(copy_out_credit),
    .ctl_valid(ctl_valid),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_done(ctl_done),
    .ctl_rdata(ctl_rdata),
    .ctl_error(ctl_error),
    .credit_w_in(credit_w_in),
    .credit_w_out(credit_w_out),
    .credit_e_in(credit_e_in),
    .credit_e_out(credit_e_out),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 0.889;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    clk_high_ns = real'(int'(period_ns * 500.0 - 0.5)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  function automatic string register_name(input logic [9:0] index);
    case (index)
      R_STATUS: return "STATUS";
      R_SCHED: return "SCHED";
      R_LIST_INDEX: return "LIST_INDEX";
      R_LIST_DATA: return "LIST_DATA";
      R_LIST_DATA_HIGH: return "LIST_DATA_HIGH";
      R_LIST_WRITE: return "LIST_WRITE";
      R_LIST_READ: return "LIST_READ";
      R_LIST_READ_HIGH: return "LIST_READ_HIGH";
      R_PARITY_ERRORS: return "PARITY_ERRORS";
      R_PARITY_NODE: return "PARITY_NODE";
      R_LOOP_ERRORS: return "LOOP_ERRORS";
      R_LOOP_HEAD: return "LOOP_HEAD";
      default: return $sformatf("offset 0x%03h", {index, 2'b00});
    endcase
  endfunction

  function automatic bit read_only(input logic [9:0] index);
    return mre_tb_pkg::slice_reg_kind({index, 2'b00}) == mre_tb_pkg::REG_RO;
  endfunction

  // requests from the stimulus to the credit checker
  int credit_request = CREDIT_ZERO;
  logic [7:0] credit_request_share = '0;
  int credit_epoch = 0;

  // inputs as the slice samples them
  logic seen_rst_n = 1'b0;
  logic seen_valid = 1'b0;
  logic seen_write = 1'b0;
  logic [9:0] seen_addr = '0;
  logic [31:0] seen_wdata = '0;

  always @(posedge clk) begin
    seen_rst_n <= rst_n;
    seen_valid <= ctl_valid;
    seen_write <= ctl_write;
    seen_addr <= ctl_addr;
    seen_wdata <= ctl_wdata;
  end

  // port monitor
  // The monitor runs on the falling edge, with the inputs of the rising edge before and the
  // outputs that edge loaded. low_edges is 1 on the first edge that samples rst_n low.
  int low_edges = 0;
  int high_edges = 0;
  bit judging = 1'b0;
  bit in_reset = 1'b0;
  bit outstanding = 1'b0;
  longint access_start = 0;
  logic access_write;
  logic [9:0] access_addr;
  logic [31:0] access_wdata;
  int access_count = 0;
  int discarded_count = 0;
  int latency_max = 0;
  int credit_mode = CREDIT_ZERO;
  logic [7:0] credit_share = '0;
  int credit_epoch_seen = 0;
  bit west_first = 1'b0;
  bit credit_side_known = 1'b0;
  bit credit_last_west = 1'b0;

  task automatic check_control();
    if (ctl_done === 1'b1) begin
      if (in_reset)
        fail("ctl_done while the slice is in reset");
      else if (!outstanding && high_edges <= CTL_BOUND)
        fail($sformatf("ctl_done with no access outstanding, %0d edges after rst_n rose", high_edges));
      else if (!outstanding)
        fail("ctl_done with no access outstanding");
      outstanding = 1'b0;
      access_count++;
      if (int'(cycle - access_start) > latency_max)
        latency_max = int'(cycle - access_start);
    end else if (ctl_done !== 1'b0) begin
      fail("ctl_done unknown");
    end

    if (outstanding && int'(cycle - access_start) >= CTL_BOUND)
      fail($sformatf("no ctl_done within %0d cycles of the %0s access to %0s",
                     CTL_BOUND, access_write ? "write" : "read", register_name(access_addr)));

    if (outstanding && (seen_write !== access_write || seen_addr !== access_addr || seen_wdata !== access_wdata))
      fail("ctl_write, ctl_addr or ctl_wdata changed before ctl_done");

    if (seen_valid === 1'b1) begin
      if (outstanding)
        fail("ctl_valid while an access is outstanding");
      if (in_reset || low_edges > 1)
        fail("ctl_valid while the slice is in reset");
      outstanding = 1'b1;
      access_start = cycle;
      access_write = seen_write;
      access_addr = seen_addr;
      access_wdata = seen_wdata;
    end
  endtask

  task automatic check_idle_outputs();
    if (copy_out_valid !== 1'b0)
      fail("copy_out_valid high with no descriptor offered");
    if (!in_reset && high_edges >= 2 && desc_in_ready !== 1'b1)
      fail("desc_in_ready low with the intake buffer empty");
  endtask

  task automatic check_credit();
    bit lent;
    bit lent_west;
    lent = credit_w_out != '0 || credit_e_out != '0;
    lent_west = credit_w_out != '0;
    // Icarus takes an if on $isunknown even when it returns 0, so the reduction is tested instead.
    if ((^{credit_w_out, credit_e_out}) === 1'bx)
      fail("credit word unknown");
    if (credit_w_out != '0 && credit_e_out != '0)
      fail($sformatf("credit lent on both links in one cycle (west %0d, east %0d)", credit_w_out, credit_e_out));

    case (credit_mode)
      CREDIT_ZERO:
        if (lent)
          fail($sformatf("credit lent with lending off (west %0d, east %0d)", credit_w_out, credit_e_out));
      CREDIT_WEST:
        if (credit_w_out != credit_share || credit_e_out != '0)
          fail($sformatf("west lending: credit west %0d, east %0d, SHARE %0d", credit_w_out, credit_e_out, credit_share));
      CREDIT_EAST:
        if (credit_e_out != credit_share || credit_w_out != '0)
          fail($sformatf("east lending: credit west %0d, east %0d, SHARE %0d", credit_w_out, credit_e_out, credit_share));
      CREDIT_SETTLING, CREDIT_ALTERNATE: begin
        if (credit_mode == CREDIT_ALTERNATE && (!lent || (credit_w_out | credit_e_out) != credit_share))
          fail($sformatf("lending on both links: credit west %0d, east %0d, SHARE %0d", credit_w_out, credit_e_out, credit_share));
        if (lent) begin
          if (west_first && !lent_west)
            fail("first credit after the core reset lent east");
          if (credit_side_known && lent_west == credit_last_west)
            fail($sformatf("credit lent %0s in two lending cycles in a row", lent_west ? "west" : "east"));
          west_first = 1'b0;
          credit_side_known = 1'b1;
          credit_last_west = lent_west;
        end
      end
      default: ;
    endcase
  endtask

  always @(negedge clk) begin
    if (cycle > longint'(WATCHDOG_CYCLES))
      fail("watchdog: the run did not end");

    if (seen_rst_n === 1'b1) begin
      high_edges++;
      low_edges = 0;
    end else begin
      low_edges++;
      high_edges = 0;
    end

    if (credit_epoch != credit_epoch_seen) begin
      credit_epoch_seen = credit_epoch;
      credit_mode = credit_request;
      credit_share = credit_request_share;
      if (credit_request == CREDIT_SETTLING)
        credit_side_known = 1'b0;
    end

    // The reset reaches the slice's logic through a boundary register, so outputs loaded on the
    // first two low edges still come from running logic and only the third is judged as reset.
    if (!judging && low_edges >= 3)
      judging = 1'b1;
    if (low_edges == 1)
      credit_mode = CREDIT_FREE;
    if (low_edges == 3) begin
      in_reset = 1'b1;
      if (judging && outstanding)
        discarded_count++;
      outstanding = 1'b0;
      credit_mode = CREDIT_ZERO;
      west_first = 1'b1;
      credit_side_known = 1'b0;
    end
    if (high_edges == 2)
      in_reset = 1'b0;

    if (judging) begin
      check_control();
      check_idle_outputs();
      check_credit();
    end
  end

  // stimulus state
  logic [31:0] rng_state;
  logic [31:0] sched;
  logic [9:0] list_index;
  logic [31:0] list_data;
  logic [1:0] list_data_high;
  logic [33:0] node_value [NODES];
  bit node_known [NODES];
  longint list_write_done = -1000;
  logic [9:0] list_write_node = '0;
  int reset_count = 0;
  int test_seed = 1;

  function automatic logic [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int gap();
    int pick;
    pick = below(8);
    return pick < 5 ? 0 : below(6);
  endfunction

  task automatic request_credit(input int mode, input logic [7:0] share);
    credit_request = mode;
    credit_request_share = share;
    credit_epoch++;
  endtask

  // control port drive
  task automatic idle(input int cycles);
    logic [31:0] noise;
    repeat (cycles) begin
      @(negedge clk);
      noise = random_word();
      ctl_valid = 1'b0;
      ctl_write = noise[31];
      ctl_addr = noise[9:0];
      ctl_wdata = random_word();
    end
  endtask

  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output longint start,
                        output longint done);
    @(negedge clk);
    ctl_valid = 1'b1;
    ctl_write = write;
    ctl_addr = addr;
    ctl_wdata = wdata;
    @(negedge clk);
    ctl_valid = 1'b0;
    start = cycle;
    done = -1;
    rdata = '0;
    error = 1'b0;
    for (int i = 0; i <= CTL_BOUND && done < 0; i++) begin
      @(negedge clk);
      if (ctl_done === 1'b1) begin
        rdata = ctl_rdata;
        error = ctl_error;
        done = cycle;
      end
    end
    if (done < 0)
      fail($sformatf("no ctl_done for the %0s access to %0s", write ? "write" : "read", register_name(addr)));
  endtask

  // register model
  function automatic void reset_registers();
    sched = SCHED_RESET;
    list_index = '0;
    list_data = '0;
    list_data_high = '0;
  endfunction

  task automatic expect_read(input logic [9:0] addr, input longint start, output logic [31:0] value,
                             output logic [31:0] care, output logic error);
    value = '0;
    care = '1;
    error = 1'b0;
    case (addr)
      R_STATUS:
        if (int'(start - list_write_done) <= PENDING_WINDOW)
          care = ~32'h1;
      R_SCHED: value = sched;
      R_LIST_INDEX: value = {22'b0, list_index};
      R_LIST_DATA: value = list_data;
      R_LIST_DATA_HIGH: value = {30'b0, list_data_high};
      R_LIST_READ:
        if (node_known[list_index])
          value = node_value[list_index][31:0];
        else
          care = '0;
      R_LIST_READ_HIGH:
        if (node_known[list_index])
          value = {30'b0, node_value[list_index][33:32]};
        else
          care = ~32'h3;
      R_LIST_WRITE, R_PARITY_ERRORS, R_PARITY_NODE, R_LOOP_ERRORS, R_LOOP_HEAD: ;
      default: error = 1'b1;
    endcase
  endtask

  task automatic check_read(input logic [9:0] addr);
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] care;
    logic error;
    logic expect_error;
    longint start;
    longint done;
    access(1'b0, addr, random_word(), rdata, error, start, done);
    expect_read(addr, start, expected, care, expect_error);
    if (error !== expect_error)
      fail($sformatf("read of %0s: ctl_error %b, expected %b", register_name(addr), error, expect_error));
    if (!expect_error && ((rdata ^ expected) & care) != '0) begin
      if (addr == R_LIST_READ || addr == R_LIST_READ_HIGH)
        fail($sformatf("read of %0s for node %0d returned 0x%08h, expected 0x%08h",
                       register_name(addr), list_index, rdata & care, expected & care));
      else
        fail($sformatf("read of %0s returned 0x%08h, expected 0x%08h", register_name(addr), rdata & care,
                       expected & care));
    end
  endtask

  task automatic check_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    logic expect_error;
    bit either;
    longint start;
    longint done;
    access(1'b1, addr, data, rdata, error, start, done);
    expect_error = int'(addr) >= REGISTER_COUNT || read_only(addr);
    either = addr == R_LIST_WRITE && int'(start - list_write_done) <= PENDING_WINDOW;
    if (error !== expect_error && !either)
      fail($sformatf("write of 0x%08h to %0s: ctl_error %b, expected %b", data, register_name(addr), error,
                     expect_error));
    if (!error) begin
      case (addr)
        R_SCHED: sched = data & SCHED_FIELDS;
        R_LIST_INDEX: list_index = data[9:0];
        R_LIST_DATA: list_data = data;
        R_LIST_DATA_HIGH: list_data_high = data[1:0];
        R_LIST_WRITE: begin
          node_value[list_index] = {list_data_high, list_data};
          node_known[list_index] = 1'b1;
          list_write_done = done;
          list_write_node = list_index;
        end
        default: ;
      endcase
    end
  endtask

  // register sequences
  task automatic read_all_registers();
    logic [9:0] order [REGISTER_COUNT];
    logic [9:0] swap;
    int other;
    for (int i = 0; i < REGISTER_COUNT; i++)
      order[i] = 10'(i);
    for (int i = REGISTER_COUNT - 1; i > 0; i--) begin
      other = below(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      check_read(order[i]);
      idle(gap());
    end
  endtask

  task automatic write_node(input logic [9:0] node, input logic [33:0] value);
    logic [31:0] index_noise;
    logic [31:0] high_noise;
    index_noise = random_word();
    high_noise = random_word();
    check_write(R_LIST_INDEX, {index_noise[31:10], node});
    check_write(R_LIST_DATA, value[31:0]);
    check_write(R_LIST_DATA_HIGH, {high_noise[31:2], value[33:32]});
    idle(gap());
    check_write(R_LIST_WRITE, random_word());
  endtask

  task automatic read_node(input logic [9:0] node);
    if (list_index != node || below(2) == 0)
      check_write(R_LIST_INDEX, {22'b0, node});
    idle(gap());
    check_read(R_LIST_READ);
    idle(gap());
    check_read(R_LIST_READ_HIGH);
  endtask

  function automatic logic [9:0] known_node();
    int start;
    start = below(NODES);
    for (int i = 0; i < NODES; i++)
      if (node_known[(start + i) % NODES])
        return 10'((start + i) % NODES);
    return 10'(start);
  endfunction

  function automatic logic [33:0] random_node();
    logic [31:0] high;
    high = random_word();
    return {high[1:0], random_word()};
  endfunction

  task automatic write_random_register();
    logic [31:0] data;
    data = random_word();
    case (below(6))
      0: check_write(R_SCHED, data & ~(SCHED_LEND_WEST | SCHED_LEND_EAST));
      1: check_write(R_LIST_INDEX, data);
      2: check_write(R_LIST_DATA, data);
      3: check_write(R_LIST_DATA_HIGH, data);
      4: check_write(R_PARITY_ERRORS, data);
      default: check_write(R_LOOP_ERRORS, data);
    endcase
  endtask

  task automatic refused_access();
    logic [9:0] unmapped;
    logic [9:0] fixed [5] = '{10'd0, 10'd6, 10'd7, 10'd9, 10'd11};
    unmapped = 10'(REGISTER_COUNT + below(NODES - REGISTER_COUNT));
    case (below(3))
      0: check_read(unmapped);
      1: check_write(unmapped, random_word());
      default: check_write(fixed[below(5)], random_word());
    endcase
  endtask

  task automatic random_access();
    int pick;
    pick = below(100);
    if (pick < 30)
      check_read(10'(below(REGISTER_COUNT)));
    else if (pick < 50)
      write_random_register();
    else if (pick < 62)
      write_node(10'(below(NODES)), random_node());
    else if (pick < 80)
      read_node(known_node());
    else
      refused_access();
    idle(gap());
  endtask

  task automatic random_accesses(input int count);
    repeat (count)
      random_access();
  endtask

  task automatic refused_round();
    logic [9:0] unmapped [8] = '{10'd12, 10'd13, 10'd15, 10'd16, 10'd17, 10'd31, 10'd513, 10'd1023};
    for (int i = 0; i < 8; i++) begin
      check_read(unmapped[i]);
      check_write(unmapped[i], random_word());
    end
    for (int i = 0; i < 4; i++)
      check_write(10'(REGISTER_COUNT + below(NODES - REGISTER_COUNT)), random_word());
    check_write(R_STATUS, random_word());
    check_write(R_LIST_READ, random_word());
    check_write(R_LIST_READ_HIGH, random_word());
    check_write(R_PARITY_NODE, random_word());
    check_write(R_LOOP_HEAD, random_word());
    read_all_registers();
  endtask

  task automatic write_read_round();
    check_write(R_SCHED, 32'hFFFF_FCFF);
    check_read(R_SCHED);
    check_write(R_LIST_INDEX, 32'hFFFF_FFFF);
    check_read(R_LIST_INDEX);
    check_write(R_LIST_DATA_HIGH, 32'hFFFF_FFFF);
    check_read(R_LIST_DATA_HIGH);
    check_write(R_LIST_DATA, 32'hFFFF_FFFF);
    check_read(R_LIST_DATA);
    for (int i = 0; i < 24; i++) begin
      if (below(2) == 0)
        write_random_register();
      else
        check_read(10'(below(REGISTER_COUNT)));
      idle(gap());
    end
  endtask

  task automatic list_round();
    logic [9:0] nodes [12];
    logic [9:0] swap;
    int other;
    nodes = '{10'd0, 10'd1023, 10'd255, 10'd256, 10'd511, 10'd512, 10'd767, 10'd768,
              10'(below(NODES)), 10'(below(NODES)), 10'(below(NODES)), 10'(below(NODES))};
    for (int i = 0; i < 12; i++) begin
      write_node(nodes[i], random_node());
      check_read(R_LIST_READ);
      check_read(R_LIST_READ_HIGH);
    end

    // pending write against a fresh LIST_DATA
    write_node(nodes[0], random_node());
    check_write(R_LIST_DATA, random_word());
    check_read(R_LIST_READ);
    check_write(R_LIST_WRITE, random_word());
    check_read(R_LIST_READ);

    for (int i = 11; i > 0; i--) begin
      other = below(i + 1);
      swap = nodes[i];
      nodes[i] = nodes[other];
      nodes[other] = swap;
    end
    for (int i = 0; i < 12; i++)
      read_node(nodes[i]);
  endtask

  // lending
  task automatic lending_start(input logic [7:0] share);
    request_credit(CREDIT_SETTLING, share);
    check_write(R_SCHED, SCHED_BORROW_512 | SCHED_LEND_WEST | SCHED_LEND_EAST | {24'b0, share});
    idle(SETTLE_CYCLES + 512 / int'(share));
    request_credit(CREDIT_ALTERNATE, share);
  endtask

  task automatic lending_stop();
    request_credit(CREDIT_FREE, '0);
    check_write(R_SCHED, SCHED_RESET);
    idle(SETTLE_CYCLES);
    request_credit(CREDIT_ZERO, '0);
  endtask

  task automatic lending_round();
    logic [7:0] share;
    share = 8'(64 + below(192));
    lending_start(share);
    idle(12);
    check_read(R_SCHED);
    idle(4);

    request_credit(CREDIT_FREE, '0);
    check_write(R_SCHED, SCHED_BORROW_512 | SCHED_LEND_WEST | {24'b0, share});
    idle(SETTLE_CYCLES);
    request_credit(CREDIT_WEST, share);
    idle(8);
    check_read(R_SCHED);

    request_credit(CREDIT_FREE, '0);
    check_write(R_SCHED, SCHED_BORROW_512 | SCHED_LEND_EAST | {24'b0, share});
    idle(SETTLE_CYCLES);
    request_credit(CREDIT_EAST, share);
    idle(8);

    lending_stop();
    check_read(R_SCHED);
  endtask

  // core resets
  // A list write that completed just before the reset may still be pending, and the reset
  // discards it, so its node is no longer known.
  function automatic void forget_pending_write();
    if (int'(cycle - list_write_done) <= LANDING_WINDOW)
      node_known[list_write_node] = 1'b0;
  endfunction

  task automatic hold_reset(input int cycles);
    idle(cycles);
    rst_n = 1'b1;
    reset_registers();
  endtask

  task automatic drop_reset();
    forget_pending_write();
    rst_n = 1'b0;
    reset_count++;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    drop_reset();
    hold_reset(cycles);
  endtask

  // An offset of -1 drops rst_n in the cycle that raises ctl_valid, the last access a master can
  // issue before its own reset.
  task automatic core_reset_during_access(input int cycles, input int offset, input logic write,
                                          input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] expected;
    logic [31:0] care;
    logic expect_error;
    bit dropped;
    bit done_seen;
    int low;
    dropped = 1'b0;
    done_seen = 1'b0;
    low = 0;
    if (write && addr == R_LIST_WRITE)
      node_known[list_index] = 1'b0;
    @(negedge clk);
    ctl_valid = 1'b1;
    ctl_write = write;
    ctl_addr = addr;
    ctl_wdata = wdata;
    if (offset < 0) begin
      drop_reset();
      dropped = 1'b1;
    end
    @(negedge clk);
    ctl_valid = 1'b0;
    if (dropped)
      low++;
    expect_read(addr, cycle, expected, care, expect_error);

    // the access may finish before the reset acts, and is checked if it does
    for (int i = 0; low < 3; i++) begin
      if (!dropped && i == offset) begin
        drop_reset();
        dropped = 1'b1;
      end
      @(negedge clk);
      if (dropped)
        low++;
      if (ctl_done === 1'b1 && !done_seen) begin
        done_seen = 1'b1;
        if (!write && (ctl_error !== 1'b0 || ((ctl_rdata ^ expected) & care) != '0))
          fail($sformatf("read of %0s cut by the reset returned 0x%08h, error %b", register_name(addr),
                         ctl_rdata, ctl_error));
      end
    end
    $display("core reset %0d: %0s of %0s, rst_n first sampled low %0d edges after ctl_valid, %0s", reset_count,
             write ? "write" : "read", register_name(addr), offset + 1, done_seen ? "completed" : "discarded");
    hold_reset(cycles - low);
  endtask

  task automatic cut_access(input int offset);
    case (below(4))
      0: core_reset_during_access(RESET_CYCLES + below(32), offset, 1'b0, R_LIST_READ, random_word());
      1: core_reset_during_access(RESET_CYCLES + below(32), offset, 1'b1, R_LIST_WRITE, random_word());
      2: core_reset_during_access(RESET_CYCLES + below(32), offset, 1'b1, R_SCHED, random_word() & ~32'h300);
      default: core_reset_during_access(RESET_CYCLES + below(32), offset, 1'b0, R_SCHED, random_word());
    endcase
  endtask

  // run
  task automatic run_control();
    logic [7:0] share;

    // power-up reset and idle ports
    hold_reset(RESET_CYCLES + below(16));
    idle(24);
    read_all_registers();
    write_read_round();
    refused_round();
    list_round();
    lending_round();
    random_accesses(20);

    // idle reset at the minimum length, first access on the first edge out of reset
    core_reset(RESET_CYCLES);
    check_read(R_SCHED);
    read_all_registers();
    for (int i = 0; i < 6; i++)
      read_node(known_node());
    random_accesses(20);

    // reset with a control access outstanding
    write_node(10'(below(NODES)), random_node());
    cut_access(-1);
    idle(below(2));
    read_all_registers();
    random_accesses(20);

    // reset while lending on both links
    share = 8'(64 + below(192));
    lending_start(share);
    idle(6);
    core_reset(RESET_CYCLES + below(32));
    share = 8'(64 + below(192));
    lending_start(share);
    idle(8);
    lending_stop();
    read_all_registers();
    random_accesses(16);

    // idle reset at the minimum length, then quiet ports
    core_reset(RESET_CYCLES);
    idle(20);
    read_all_registers();
    for (int i = 0; i < 6; i++)
      read_node(known_node());
    random_accesses(20);

    // reset a few cycles into an access
    write_node(10'(below(NODES)), random_node());
    cut_access(below(3));
    check_read(R_LIST_READ);
    read_all_registers();
    for (int i = 0; i < 6; i++)
      read_node(known_node());
    random_accesses(20);
    idle(16);
  endtask

  initial begin
    string test_name;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "control";
    if (!$value$plusargs("seed=%d", test_seed))
      test_seed = 1;
    rng_state = 32'h9E37_79B9 ^ (32'(test_seed) * 32'h0101_0101);
    if (rng_state == '0)
      rng_state = 32'h1;
    for (int i = 0; i < NODES; i++)
      node_known[i] = 1'b0;
    reset_registers();
    $display("%0s: seed %0d, clk %0.3f ns", test_name, test_seed, period_ns);

    if (test_name == "control")
      run_control();
    else
      fail($sformatf("unknown test %0s", test_name));

    if (outstanding)
      fail("run ended with a control access outstanding");
    $display("%0s: %0d accesses, %0d cut by a reset, %0d core resets after power-up, ctl_done latency at most %0d cycles, %0d cycles",
             test_name, access_count, discarded_count, reset_count, latency_max, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
