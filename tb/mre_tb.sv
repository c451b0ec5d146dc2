`timescale 1ns/1ps

import mre_tb_pkg::*;
import mre_ref_model_pkg::*;

interface mre_tb_pins;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic [SLICES-1:0] intake_valid;
  logic [SLICES-1:0] intake_ready;
  logic [SLICES-1:0][127:0] intake_data;
  logic [PORTS-1:0] enq_valid;
  logic [PORTS-1:0] enq_ready;
  logic [PORTS-1:0][127:0] enq_data;

  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_enable;
  logic [mre_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [mre_pkg::SCAN_CHAINS-1:0] scan_out;

endinterface

class mre_bench;

  localparam int GEN_NONE = 0;
  localparam int GEN_HEADS = 1;
  localparam int GEN_REGULATED = 2;

  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  localparam int READY_TOGGLE = 3;

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  localparam int APB_TIMEOUT = 200;
  localparam int AT_ONCE_WAITS = 16;
  localparam int ACCESS_PCLK = 12;
  localparam int POLL_LIMIT = 400;
  localparam longint LAND_BOUND = 64 + RECIRC_DEPTH * 1024 * 8;
  localparam int BURST_CREDIT = 64;
  localparam int BURST_SLOTS = 24;

  // the class only reads the pins; the testbench module drives every one of them
  virtual mre_tb_pins pins;
  mre_ref_model model;

  // pins as sampled on the current clk edge
  logic seen_rst_n;
  logic [SLICES-1:0] seen_intake_valid;
  logic [SLICES-1:0] seen_intake_ready;
  logic [SLICES-1:0][127:0] seen_intake_data;
  logic [PORTS-1:0] seen_enq_valid;
  logic [PORTS-1:0] seen_enq_ready;
  logic [PORTS-1:0][127:0] seen_enq_data;

  // values for the module to drive after the current edge
  logic [SLICES-1:0] drive_intake_valid;
  logic [SLICES-1:0][127:0] drive_intake_data;
  logic [PORTS-1:0] drive_enq_ready;
  logic [15:0] drive_paddr;
  logic drive_psel;
  logic drive_penable;
  logic drive_pwrite;
  logic [31:0] drive_pwdata;
  logic [3:0] drive_pstrb;
  logic start_rst_n;
  logic start_presetn;

  // reset programs for the module's pin process
  pin_step_t pin_steps[$];
  int programs_posted;
  int programs_done;

  // run control
  string test_name;
  int seed;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real pclk_offset_ns;
  longint cycle;
  longint watchdog_cycles;
  int fail_limit;
  bit judging;
  bit drive_enable;

  // core reset tracking
  bit rst_low_seen;
  int since_fall;
  int since_rise;
  bit reopening;
  bit ports_open;
  longint open_cycle;
  realtime open_time;

  // intake sources
  logic [127:0] desc_q [SLICES][$];
  int gen_mode [SLICES];
  int gen_left [SLICES];
  int gap_pct [SLICES];
  logic [9:0] heads [SLICES][$];
  logic [9:0] multi_head [SLICES];
  logic [9:0] single_head [SLICES];
  int regulate_limit;
  int bucket_base [SLICES];
  int bucket_span [SLICES];
  int bucket_next [SLICES];
  int seq_next [SLICES];
  bit presented [SLICES];
  int stall_run [SLICES];
  int gen_period [SLICES];

  // enqueue ready
  int ready_mode [PORTS];
  int ready_pct [PORTS];
  bit hold_prev [PORTS];
  logic [127:0] hold_data [PORTS];
  logic [PORTS-1:0] gapless;

  // copy window
  int window_state;
  longint window_len;
  longint window_cycles;
  longint window_copies;

  // apb master
  int apb_state;
  bit apb_request;
  bit apb_busy;
  logic [15:0] apb_req_addr;
  bit apb_req_write;
  logic [31:0] apb_req_wdata;
  logic [3:0] apb_req_strb;
  bit apb_abort;
  bit apb_after_reset;
  bit apb_done;
  bit apb_err;
  logic [31:0] apb_rdata;
  int apb_waits;
  realtime apb_start_time;
  realtime apb_end_time;
  longint apb_start_cycle;
  longint apb_end_cycle;
  longint apb_start_taken [SLICES];

  // intake transfers, and the last accepted LIST_WRITE of each slice
  longint intake_taken [SLICES];
  bit write_posted [SLICES];
  longint write_post_start [SLICES];
  longint write_post_end [SLICES];

  // list building
  bit node_used [SLICES][NODES];
  int stage_slice[$];
  logic [9:0] stage_node[$];
  node_t stage_value[$];
  logic [9:0] built[$];

  function new(virtual mre_tb_pins pins_in);
    pins = pins_in;
    start_rst_n = 1'b0;
    start_presetn = 1'b0;
    drive_intake_valid = '0;
    drive_intake_data = '0;
    drive_enq_ready = '0;
    seen_rst_n = 1'b0;
    seen_intake_valid = '0;
    seen_intake_ready = '0;
    seen_intake_data = '0;
    seen_enq_valid = '0;
    seen_enq_ready = '0;
    seen_enq_data = '0;
    for (int k = 0; k < SLICES; k++) begin
      desc_q[k].delete();
      heads[k].delete();
      gen_mode[k] = GEN_NONE;
      gen_left[k] = 0;
      gap_pct[k] = 0;
      bucket_base[k] = 0;
      bucket_span[k] = 0;
      bucket_next[k] = 0;
      seq_next[k] = 0;
      presented[k] = 0;
      stall_run[k] = 0;
      gen_period[k] = 0;
      multi_head[k] = '0;
      single_head[k] = '0;
      for (int n = 0; n < NODES; n++)
        node_used[k][n] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_ON;
      ready_pct[p] = 100;
      hold_prev[p] = 0;
      hold_data[p] = '0;
    end
    gapless = '0;
    drive_paddr = '0;
    drive_psel = 1'b0;
    drive_penable = 1'b0;
    drive_pwrite = 1'b0;
    drive_pwdata = '0;
    drive_pstrb = '0;
    pin_steps.delete();
    programs_posted = 0;
    programs_done = 0;
    cycle = 0;
    fail_limit = 12;
    judging = 0;
    drive_enable = 0;
    rst_low_seen = 0;
    since_fall = 0;
    since_rise = 0;
    reopening = 0;
    ports_open = 0;
    open_cycle = 0;
    open_time = 0.0;
    window_state = 0;
    window_len = 0;
    window_cycles = 0;
    window_copies = 0;
    regulate_limit = 0;
    apb_state = APB_IDLE;
    apb_request = 0;
    apb_busy = 0;
    apb_req_addr = '0;
    apb_req_write = 0;
    apb_req_wdata = '0;
    apb_req_strb = '0;
    apb_abort = 0;
    apb_after_reset = 1;
    apb_done = 0;
    apb_err = 0;
    apb_rdata = '0;
    apb_waits = 0;
    apb_start_time = 0.0;
    apb_end_time = -1.0;
    apb_start_cycle = 0;
    apb_end_cycle = 0;
    for (int k = 0; k < SLICES; k++) begin
      apb_start_taken[k] = 0;
      intake_taken[k] = 0;
      write_posted[k] = 0;
      write_post_start[k] = 0;
      write_post_end[k] = 0;
    end
    fail_count = 0;
    stage_slice.delete();
    stage_node.delete();
    stage_value.delete();
    model = new();

  endfunction

  // edge process: judge the pins sampled by the module, feed the model and set the next cycle's drive

  function void on_edge();
    bit window_take;
    bit closed_required;
    int edge_copies;
    cycle = cycle + 1;
    window_take = 0;
    closed_required = 0;
    edge_copies = 0;

    // reset sequence as seen at this edge
    if (!seen_rst_n) begin
      if (!rst_low_seen)
        since_fall = 0;
      rst_low_seen = 1;
      since_fall = since_fall + 1;
      ports_open = 0;
      if (since_fall == 1 && judging)
        model.core_reset_fall();
      if (since_fall <= GATE_CLOSE_EDGE) begin
        window_take = 1;
      end else begin
        closed_required = 1;
      end
      if (since_fall == GATE_CLOSE_EDGE + 1) begin
        model.core_reset_gate();
        judging = 1;
        reopening = 1;
      end
    end else begin
      if (rst_low_seen) begin
        rst_low_seen = 0;
        since_rise = 0;
      end
      if (reopening) begin
        since_rise = since_rise + 1;
        if (since_rise <= READY_EARLIEST_EDGE) begin
          closed_required = 1;
        end else if (|seen_intake_ready) begin
          reopening = 0;
          ports_open = 1;
          open_cycle = cycle;
          open_time = $realtime - period_ns;
        end
      end
    end

    if (judging) begin
      if (closed_required) begin
        for (int k = 0; k < SLICES; k++) begin
          if (seen_intake_ready[k])
            bench_fail($sformatf("cycle %0d: intake%0d_ready high %0s", cycle, k,
                                 seen_rst_n ? $sformatf("at edge %0d after rst_n rose", since_rise)
                                            : $sformatf("at edge %0d after rst_n fell", since_fall)));
          if (seen_enq_valid[k])
            bench_fail($sformatf("cycle %0d: enq%0d_valid high %0s", cycle, k,
                                 seen_rst_n ? $sformatf("at edge %0d after rst_n rose", since_rise)
                                            : $sformatf("at edge %0d after rst_n fell", since_fall)));
        end
      end

      for (int k = 0; k < SLICES; k++) begin
        if (seen_intake_valid[k] && seen_intake_ready[k]) begin
          void'(model.take(k, seen_intake_data[k], cycle, window_take));
          intake_taken[k]++;
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (hold_prev[p] && seen_rst_n) begin
          if (!seen_enq_valid[p])
            bench_fail($sformatf("cycle %0d: enq%0d_valid fell without a transfer", cycle, p));
          else if (seen_enq_data[p] != hold_data[p])
            bench_fail($sformatf("cycle %0d: enq%0d_data changed without a transfer", cycle, p));
        end
        if (gapless[p] && seen_rst_n && seen_enq_ready[p] && !seen_enq_valid[p])
          bench_fail($sformatf("cycle %0d: enq%0d_valid low with ready high while its slice streams copies", cycle, p));
        if (seen_enq_valid[p] && !hold_prev[p])
          model.offer(seen_enq_data[p], cycle - 1);
        if (seen_enq_valid[p] && seen_enq_ready[p]) begin
          if (seen_enq_data[p][26:24] != 3'(p))
            bench_fail($sformatf("cycle %0d: copy for egress port %0d left on enqueue port %0d", cycle, seen_enq_data[p][26:19], p));
          model.copy(p, seen_enq_data[p], cycle);
          edge_copies++;
        end
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      hold_prev[p] = judging && seen_rst_n && seen_enq_valid[p] && !seen_enq_ready[p];
      hold_data[p] = seen_enq_data[p];
    end

    for (int k = 0; k < SLICES; k++) begin
      if (seen_intake_valid[k] && !seen_intake_ready[k])
        stall_run[k]++;
      else
        stall_run[k] = 0;
    end

    if (window_state == 1 && edge_copies > 0) begin
      window_state = 2;
      window_cycles = 0;
      window_copies = 0;
    end
    if (window_state == 2) begin
      window_copies += edge_copies;
      window_cycles++;
      if (window_cycles == window_len)
        window_state = 3;
    end

    // next cycle
    for (int k = 0; k < SLICES; k++) begin
      logic [127:0] d;
      if (seen_intake_valid[k] && seen_intake_ready[k])
        presented[k] = 0;
      if (!presented[k] && drive_enable) begin
        if (next_descriptor(k, d)) begin
          drive_intake_data[k] = d;
          presented[k] = 1;
        end
      end
      drive_intake_valid[k] = presented[k];
    end
    for (int p = 0; p < PORTS; p++) begin
      case (ready_mode[p])
        READY_ON: drive_enq_ready[p] = 1'b1;
        READY_RANDOM: drive_enq_ready[p] = chance(ready_pct[p]);
        READY_TOGGLE: drive_enq_ready[p] = 1'((cycle + longint'(p)) % 2);
        default: drive_enq_ready[p] = 1'b0;
      endcase
    end

    if (fail_count >= fail_limit) begin
      $display("BENCH FAIL: stopped after %0d failures at cycle %0d", fail_count, cycle);
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: test %0s still running at cycle %0d", test_name, cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  endfunction

  // descriptors

  function logic [127:0] make_desc(int slice, logic [9:0] head, logic [8:0] bucket);
    logic [127:0] d;
    d = urand128();
    d[9:0] = head;
    d[18:10] = bucket;
    d[127:125] = 3'(slice);
    d[124:105] = 20'(seq_next[slice]);
    seq_next[slice]++;
    return d;
  endfunction

  function logic [8:0] next_bucket(int slice);
    int b;
    if (bucket_span[slice] == 0) begin
      b = bucket_next[slice];
      bucket_next[slice] = (b + 1) % BUCKETS;
    end else begin
      b = (bucket_base[slice] + int'(urange(bucket_span[slice]))) % BUCKETS;
    end
    return 9'(b);
  endfunction

  function bit next_descriptor(int slice, output logic [127:0] d);
    logic [9:0] head;
    d = '0;
    if (gap_pct[slice] > 0 && chance(gap_pct[slice]))
      return 0;
    if (desc_q[slice].size() > 0) begin
      d = desc_q[slice].pop_front();
      return 1;
    end
    if (gen_left[slice] == 0)
      return 0;
    if (gen_period[slice] > 0 && cycle % gen_period[slice] != 0)
      return 0;
    case (gen_mode[slice])
      GEN_HEADS: begin
        if (heads[slice].size() == 0)
          return 0;
        head = heads[slice][urange(heads[slice].size())];
      end
      GEN_REGULATED:
        head = model.live_multi[slice] < regulate_limit ? multi_head[slice] : single_head[slice];
      default:
        return 0;
    endcase
    if (gen_left[slice] > 0)
      gen_left[slice]--;
    d = make_desc(slice, head, next_bucket(slice));
    return 1;
  endfunction

  function int push_desc(int slice, logic [9:0] head, logic [8:0] bucket);
    int key;
    key = key_of(slice, seq_next[slice]);
    desc_q[slice].push_back(make_desc(slice, head, bucket));
    return key;
  endfunction

  function void traffic(int slice, int mode, int gap, int span);
    gen_mode[slice] = mode;
    gen_left[slice] = -1;
    gap_pct[slice] = gap;
    bucket_span[slice] = span;
    bucket_base[slice] = int'(urange(BUCKETS));
  endfunction

  function void stop_traffic();
    for (int s = 0; s < SLICES; s++) begin
      gen_mode[s] = GEN_NONE;
      gap_pct[s] = 0;
      gen_period[s] = 0;
    end
  endfunction

  function void all_ready(int mode, int pct);
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = mode;
      ready_pct[p] = pct;
    end
  endfunction

  function bit traffic_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (desc_q[s].size() > 0 || presented[s])
        return 0;
      if (gen_mode[s] != GEN_NONE && gen_left[s] != 0)
        return 0;
    end
    return model.live_count() == 0;
  endfunction

  // time

  function real clk_phase();
    return period_ns * (0.1 + 0.75 * real'(urange(1000)) / 1000.0);
  endfunction

  function real pclk_phase();
    return PCLK_NS * (0.05 + 0.9 * real'(urange(1000)) / 1000.0);
  endfunction

  task clk_cycles(int n);
    repeat (n) @(posedge pins.clk);
  endtask

  task wait_drain(int limit, string what);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge pins.clk);
      waited++;
    end
    if (!traffic_idle())
      bench_fail($sformatf("%0s: %0d descriptors still walking after %0d cycles:%0s", what, model.live_count(),
                           limit, model.live_summary()));
    clk_cycles(4);
  endtask

  task wait_stalled(int slice, int cycles, int limit, string what);
    int waited;
    waited = 0;
    while (stall_run[slice] < cycles && waited < limit) begin
      @(posedge pins.clk);
      waited++;
    end
    if (stall_run[slice] < cycles)
      bench_fail($sformatf("%0s: intake %0d never stalled", what, slice));
  endtask

  // apb master
  // runs in the module's pclk process: the pins sampled on this edge come in, the next drive goes out

  function void apb_finish(bit done, bit err, logic [31:0] rdata);
    apb_done = done;
    apb_err = err;
    apb_rdata = rdata;
    apb_end_time = $realtime;
    apb_end_cycle = cycle;
    apb_state = APB_IDLE;
    apb_busy = 0;
  endfunction

  function void apb_edge(logic pready, logic pslverr, logic [31:0] prdata);
    case (apb_state)
      APB_SETUP: begin
        drive_penable = 1'b1;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (pready) begin
          apb_finish(1, pslverr, prdata);
        end else begin
          apb_waits++;
          if (apb_waits > APB_TIMEOUT) begin
            bench_fail($sformatf("apb access to %h never completed", apb_req_addr));
            apb_finish(0, 0, '0);
          end
        end
      end
      default: ;
    endcase
    if (apb_state == APB_IDLE) begin
      drive_psel = 1'b0;
      drive_penable = 1'b0;
      if (apb_request && !apb_abort) begin
        apb_request = 0;
        apb_state = APB_SETUP;
        apb_start_time = $realtime;
        apb_start_cycle = cycle;
        for (int k = 0; k < SLICES; k++)
          apb_start_taken[k] = intake_taken[k];
        apb_waits = 0;
        drive_paddr = apb_req_addr;
        drive_pwrite = apb_req_write;
        drive_pwdata = apb_req_wdata;
        drive_pstrb = apb_req_write ? apb_req_strb : 4'h0;
        drive_psel = 1'b1;
      end
    end
  endfunction

  // presetn fell: the module has dropped psel and penable, and an access under way is abandoned
  function void apb_abort_begin();
    apb_abort = 1;
    apb_after_reset = 1;
    if (apb_state != APB_IDLE)
      apb_finish(0, 0, '0);
    drive_psel = 1'b0;
    drive_penable = 1'b0;
  endfunction

  // the access starts on the first pclk edge that sees the request, and returns after its last edge
  task apb_access(logic [15:0] addr, bit write, logic [31:0] wdata, logic [3:0] strb);
    apb_done = 0;
    apb_err = 0;
    apb_rdata = '0;
    apb_req_addr = addr;
    apb_req_write = write;
    apb_req_wdata = wdata;
    apb_req_strb = strb;
    apb_busy = 1;
    apb_request = 1;
    do
      @(negedge pins.pclk);
    while (apb_busy && !(apb_request && apb_abort));
    if (apb_request) begin
      apb_request = 0;
      apb_busy = 0;
    end

    // a slice access completes within 12 pclk cycles of its setup phase, except the first after presetn
    if (apb_done && !addr[15] && !apb_after_reset && apb_waits + 2 > ACCESS_PCLK)
      bench_fail($sformatf("access to %h took %0d pclk cycles", addr, apb_waits + 2));
    if (apb_done)
      apb_after_reset = 0;
  endtask

  task reg_write(int slice, logic [11:0] offset, logic [31:0] data);
    apb_access(slice_addr(slice, offset), 1, data, 4'hF);
    if (!apb_done || apb_err)
      bench_fail($sformatf("write of slice %0d register %h failed", slice, offset));
    else
      model.reg_written(slice, offset, data);
  endtask

  task reg_read(int slice, logic [11:0] offset, output logic [31:0] data);
    apb_access(slice_addr(slice, offset), 0, 32'h0, 4'h0);
    if (!apb_done || apb_err)
      bench_fail($sformatf("read of slice %0d register %h failed", slice, offset));
    data = apb_rdata;
  endtask

  task reg_expect(int slice, logic [11:0] offset, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(slice, offset, data);
    if ((data & mask) != (value & mask))
      bench_fail($sformatf("%0s: slice %0d register %h reads %h, expected %h (mask %h)", what, slice, offset, data, value, mask));
  endtask

  // a read of a register that the model shadows
  task reg_expect_shadow(int slice, logic [11:0] offset, string what);
    logic [31:0] data;
    reg_read(slice, offset, data);
    if (!model.reg_read_ok(slice, offset, data))
      bench_fail($sformatf("%0s: slice %0d register %h reads %h, expected %h", what, slice, offset,
                           data & slice_reg_mask(offset), model.reg_value(slice, offset)));
  endtask

  task top_read(logic [11:0] offset, output logic [31:0] data);
    apb_access(top_addr(offset), 0, 32'h0, 4'h0);
    if (!apb_done || apb_err)
      bench_fail($sformatf("read of top register %h failed", offset));
    data = apb_rdata;
  endtask

  task expect_error(logic [15:0] addr, bit write, logic [31:0] data, logic [3:0] strb, string what);
    apb_access(addr, write, data, strb);
    if (!apb_done)
      bench_fail($sformatf("%0s: access to %h did not complete", what, addr));
    else if (!apb_err)
      bench_fail($sformatf("%0s: access to %h completed without PSLVERR", what, addr));
  endtask

  // WRITE_HOLD is set once the pending write has waited 64 cycles, and only then
  task slice_status(int slice, output logic [31:0] data);
    reg_read(slice, R_STATUS, data);
    if (data[1] && !data[0])
      bench_fail($sformatf("slice %0d STATUS %h: WRITE_HOLD without WRITE_PENDING", slice, data));
    if (data[1] && write_posted[slice] && apb_end_cycle < write_post_start[slice] + HOLD_CYCLES)
      bench_fail($sformatf("slice %0d WRITE_HOLD set within %0d cycles of the LIST_WRITE", slice, apb_end_cycle - write_post_start[slice]));
    if (data[0] && !data[1] && write_posted[slice] && apb_start_cycle > write_post_end[slice] + HOLD_CYCLES + 2)
      bench_fail($sformatf("slice %0d write pending for more than %0d cycles without WRITE_HOLD", slice, apb_start_cycle - write_post_end[slice]));
  endtask

  // list writes

  task set_list_registers(int slice, logic [9:0] node, node_t value);
    if (!model.reg_known(slice, R_LIST_INDEX) || model.reg_value(slice, R_LIST_INDEX) != 32'(node))
      reg_write(slice, R_LIST_INDEX, 32'(node));
    if (!model.reg_known(slice, R_LIST_DATA) || model.reg_value(slice, R_LIST_DATA) != value[31:0])
      reg_write(slice, R_LIST_DATA, value[31:0]);
    if (!model.reg_known(slice, R_LIST_DATA_HIGH) || model.reg_value(slice, R_LIST_DATA_HIGH) != 32'(value[33:32]))
      reg_write(slice, R_LIST_DATA_HIGH, 32'(value[33:32]));
  endtask

  // one attempt; apb_err tells whether it was refused
  task list_write_once(int slice, logic [9:0] node, node_t value);
    set_list_registers(slice, node, value);
    model.post_begin(slice, node, value, cycle);
    apb_access(slice_addr(slice, R_LIST_WRITE), 1, urand(), 4'hF);
    if (!apb_done)
      bench_fail($sformatf("LIST_WRITE of slice %0d did not complete", slice));
    model.post_end(slice, apb_done && !apb_err, cycle);
    if (apb_done && !apb_err) begin
      write_posted[slice] = 1;
      write_post_start[slice] = apb_start_cycle;
      write_post_end[slice] = apb_end_cycle;
    end
  endtask

  task list_load(int slice, logic [9:0] node, node_t value);
    int tries;
    tries = 0;
    list_write_once(slice, node, value);
    while (apb_err && tries < POLL_LIMIT) begin
      tries++;
      list_write_once(slice, node, value);
    end
    if (apb_err)
      bench_fail($sformatf("LIST_WRITE of slice %0d node %0d refused %0d times", slice, node, tries + 1));
  endtask

  task wait_landed(int slice, int limit, output longint landed_cycle);
    logic [31:0] status;
    landed_cycle = -1;
    for (int i = 0; i < limit; i++) begin
      slice_status(slice, status);
      if (!status[0]) begin
        landed_cycle = cycle;
        model.commit(slice, cycle);
        return;
      end
    end
    bench_fail($sformatf("slice %0d: WRITE_PENDING still set after %0d polls", slice, limit));
  endtask

  task list_read(int slice, logic [9:0] node, output node_t value);
    logic [31:0] low;
    logic [31:0] high;
    if (!model.reg_known(slice, R_LIST_INDEX) || model.reg_value(slice, R_LIST_INDEX) != 32'(node))
      reg_write(slice, R_LIST_INDEX, 32'(node));
    reg_read(slice, R_LIST_READ, low);
    reg_read(slice, R_LIST_READ_HIGH, high);
    value = {high[1:0], low};
  endtask

  task list_expect(int slice, logic [9:0] node, node_t value, string what);
    node_t data;
    list_read(slice, node, data);
    if (data != value)
      bench_fail($sformatf("%0s: slice %0d node %0d reads %h, expected %h", what, slice, node, data, value));
  endtask

  function void stage(int slice, logic [9:0] node, node_t value);
    stage_slice.push_back(slice);
    stage_node.push_back(node);
    stage_value.push_back(value);
  endfunction

  // loads grouped by node bits 33:32, so LIST_DATA_HIGH changes rarely
  task load_staged();
    bit touched [SLICES];
    longint landed;
    for (int s = 0; s < SLICES; s++)
      touched[s] = 0;
    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < stage_node.size(); i++) begin
        if (int'(stage_value[i][33:32]) == group) begin
          list_load(stage_slice[i], stage_node[i], stage_value[i]);
          touched[stage_slice[i]] = 1;
        end
      end
    end
    for (int s = 0; s < SLICES; s++)
      if (touched[s])
        wait_landed(s, 20, landed);
    stage_slice.delete();
    stage_node.delete();
    stage_value.delete();
  endtask

  function logic [9:0] alloc_node(int slice);
    int n;
    n = int'(urange(NODES));
    while (node_used[slice][n])
      n = int'(urange(NODES));
    node_used[slice][n] = 1;
    return 10'(n);
  endfunction

  function logic [7:0] port_for(int target);
    return {3'(target < 0 ? int'(urange(PORTS)) : target), 5'(urange(32))};
  endfunction

  // rewrite ID bit 0 is chosen to make the parity bit 0, so LIST_DATA_HIGH is {0, last}
  function node_t cheap_node(logic [9:0] next, logic [7:0] port, bit last);
    node_t n;
    logic [13:0] rewrite;
    rewrite = 14'(urand());
    n = make_node(next, port, rewrite, last);
    if (n[33])
      n = make_node(next, port, rewrite ^ 14'h1, last);
    return n;
  endfunction

  function node_t bad_parity(node_t n);
    return {~n[33], n[32:0]};
  endfunction

  // a chain of len nodes in list order, in built[]; target -1 draws a port for every node
  function void build_chain(int slice, int len, int target);
    built.delete();
    for (int i = 0; i < len; i++)
      built.push_back(alloc_node(slice));
    for (int i = 0; i < len; i++) begin
      logic [9:0] next;
      next = (i == len - 1) ? 10'(urand()) : built[i + 1];
      stage(slice, built[i], cheap_node(next, port_for(target), i == len - 1));
    end
  endfunction

  function logic [9:0] build_single(int slice, int target);
    logic [9:0] n;
    n = alloc_node(slice);
    stage(slice, n, cheap_node(10'(urand()), port_for(target), 1));
    return n;
  endfunction

  // resets
  // the module's pin process carries out each program: it waits the given edges of clk or pclk,
  // then the delay, and keeps every reset edge off the edges of the clock that samples it

  function void pin_step(bit on_pclk, int edges, real delay_ns, pin_action_e action, bit last);
    pin_step_t step;
    step.on_pclk = on_pclk;
    step.edges = edges;
    step.delay_ns = delay_ns;
    step.action = action;
    step.last = last;
    pin_steps.push_back(step);
    if (last)
      programs_posted++;
  endfunction

  // called by the pin process after it has driven a step
  function void pin_event(pin_action_e action, bit last);
    if (action == PIN_RST_LOW || action == PIN_BOTH_LOW)
      apb_after_reset = 1;
    if (action == PIN_PRESET_LOW || action == PIN_BOTH_LOW)
      apb_abort_begin();
    if (action == PIN_PRESET_HIGH)
      apb_abort = 0;
    if (last)
      programs_done++;
  endfunction

  // returns at the instant of the program's last step
  task wait_program();
    wait (programs_done == programs_posted);
  endtask

  // rst_n falls at a random phase after the next clk edge
  task core_reset_pulse(int cycles);
    pin_step(0, 1, clk_phase(), PIN_RST_LOW, 0);
    pin_step(0, 0, period_ns * real'(cycles), PIN_RST_HIGH, 1);
    wait_program();
  endtask

  // presetn falls at a random phase after the given number of pclk edges
  task apb_reset_pulse(int pclk_edges);
    pin_step(1, pclk_edges, pclk_phase(), PIN_PRESET_LOW, 0);
    pin_step(1, 0, PCLK_NS * real'(PRESET_PCLK_CYCLES), PIN_PRESET_HIGH, 1);
    wait_program();
  endtask

  // both resets fall together and last their minimum lengths
  task both_reset_pulse(bit on_pclk, int edges);
    pin_step(on_pclk, edges, on_pclk ? pclk_phase() : clk_phase(), PIN_BOTH_LOW, 0);
    pin_step(0, 0, PCLK_NS * real'(PRESET_PCLK_CYCLES), PIN_PRESET_HIGH, 0);
    pin_step(0, 0, period_ns * real'(RESET_CLK_CYCLES) - PCLK_NS * real'(PRESET_PCLK_CYCLES), PIN_RST_HIGH, 1);
    wait_program();
  endtask

  task wait_ports_open(string what);
    int waited;
    waited = 0;
    while (!ports_open && waited < 400) begin
      @(posedge pins.clk);
      waited++;
    end
    if (!ports_open)
      bench_fail($sformatf("%0s: intake ready never rose after the core reset", what));
  endtask

  // CORE_UP may rise only after the ports open, and must within 4 pclk cycles of it. A read
  // that ends before the ports open must give 0, and one that starts 4 pclk cycles after must give 1.
  task wait_core_up(string what);
    logic [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      top_read(R_TOP_STATUS, status);
      if (status[31:1] != 0)
        bench_fail($sformatf("%0s: top STATUS reads %h, only CORE_UP is defined", what, status));
      if (status[0]) begin
        if (!ports_open)
          clk_cycles(2);
        if (!ports_open || apb_end_time <= open_time)
          bench_fail($sformatf("%0s: CORE_UP read 1 before intake ready rose", what));
        return;
      end
      if (ports_open && apb_start_time >= open_time + real'(CORE_UP_PCLK) * PCLK_NS)
        bench_fail($sformatf("%0s: CORE_UP still 0 in a read that started %0.1f ns after intake ready rose", what,
                             apb_start_time - open_time));
    end
    bench_fail($sformatf("%0s: CORE_UP never rose", what));
  endtask

  // the ports and CORE_UP are watched together from the end of the core reset
  task wait_reopen(string what);
    fork
      wait_ports_open(what);
      wait_core_up(what);
    join
  endtask

  // both resets released from the start, then pulsed together at their minimum lengths
  task power_up_both();
    both_reset_pulse(0, 5 + int'(urange(26)));
    wait_reopen("power-up");
    drive_enable = 1;
  endtask

  task power_up();
    pin_step(0, RESET_CLK_CYCLES + 6 + int'(urange(8)), clk_phase(), PIN_PRESET_HIGH, 0);
    pin_step(0, 1, clk_phase(), PIN_RST_HIGH, 1);
    wait_program();
    wait_reopen("power-up");
    drive_enable = 1;
  endtask

  // a walk parked on a node: with SHARE 0 new descriptors win every slot, and the port held
  // not ready fills the slice's copy path, so walks x -> h stay with their cursor at h. A token
  // count of up to 1,023 lets three recirculated passes win first, so five walks are sent.
  task park(int slice, int port, logic [9:0] x, logic [9:0] single, string what);
    logic [31:0] status;
    reg_write(slice, R_SCHED, 32'h0200_0000);
    ready_mode[port] = READY_OFF;
    // distinct buckets, so no single-copy descriptor waits for a walk's bucket and frees a slot
    bucket_span[slice] = 0;
    for (int i = 0; i < 5; i++)
      void'(push_desc(slice, x, next_bucket(slice)));
    heads[slice].delete();
    heads[slice].push_back(single);
    traffic(slice, GEN_HEADS, 0, 0);
    wait_stalled(slice, 40, 3000, what);
    gen_mode[slice] = GEN_NONE;
    slice_status(slice, status);
    if (status[22:16] < 2)
      bench_fail($sformatf("%0s: slice %0d STATUS %h, at least two walks expected in the recirculation queue", what, slice, status));
  endtask

  // walks admitted before a write was posted, whose node after the head is the written one,
  // must read the old node, because the write waits while their cursor is at it. The two
  // descriptors taken last may still wait in the intake buffer, which the compare leaves out.
  function void require_old(int slice, logic [9:0] node, node_t value);
    longint newest;
    longint second;
    newest = -1;
    second = -1;
    foreach (model.live[key]) begin
      mre_walk w;
      w = model.live[key];
      if (w.slice != slice)
        continue;
      if (w.taken > newest) begin
        second = newest;
        newest = w.taken;
      end else if (w.taken > second) begin
        second = w.taken;
      end
    end
    foreach (model.live[key]) begin
      mre_walk w;
      w = model.live[key];
      if (w.slice == slice && w.taken < second && w.nodes.size() > 1 && w.nodes[1] == node)
        model.require(w, node, value);
    end
  endfunction

  // tests

  task test_workload();
    logic [9:0] chain [SLICES][$];
    int key;
    mre_walk w;
    longint latency;
    real rate;
    for (int s = 0; s < SLICES; s++) begin
      build_chain(s, 2, s);
      chain[s] = built;
    end
    load_staged();

    key = push_desc(0, chain[0][0], 9'd0);
    wait_drain(200, "latency descriptor");
    w = model.walks.exists(key) ? model.walks[key] : null;
    if (w == null || w.first_copy < 0 || w.first_offer < 0) begin
      bench_fail("latency descriptor gave no copy");
    end else begin
      // edges from the intake transfer to the edge that puts the copy on the enqueue pins
      latency = w.first_offer - w.taken;
      $display("FIGURE first_copy_latency_cycles %0d", latency);
      if (latency > LATENCY_BOUND)
        bench_fail($sformatf("first copy on the enqueue pins %0d edges after the intake transfer, the bound is %0d", latency, LATENCY_BOUND));
      if (latency != LATENCY_CYCLES)
        bench_fail($sformatf("first copy on the enqueue pins %0d edges after the intake transfer, the specification states %0d", latency, LATENCY_CYCLES));
      if (w.first_copy - w.taken != LATENCY_CYCLES + 1)
        bench_fail($sformatf("first copy taken %0d edges after the intake transfer with enqueue ready high, %0d expected",
                             w.first_copy - w.taken, LATENCY_CYCLES + 1));
    end

    for (int s = 0; s < SLICES; s++) begin
      heads[s] = chain[s];
      traffic(s, GEN_HEADS, 0, 0);
    end
    window_len = 10000;
    window_state = 1;
    while (window_state != 3)
      @(posedge pins.clk);
    window_state = 0;

    // Every port is held not ready for 1 to 12 cycles and then for 30, while every slice keeps
    // streaming. A port stage has an entry for each cycle of its credit loop, so once ready is
    // back each port must offer a copy in every cycle.
    gapless = '1;
    for (int held = 1; held <= 13; held++) begin
      all_ready(READY_OFF, 0);
      clk_cycles(held == 13 ? 30 : held);
      all_ready(READY_ON, 100);
      clk_cycles(30);
    end
    gapless = '0;
    stop_traffic();
    wait_drain(2000, "workload");
    rate = real'(window_copies) / real'(window_cycles);
    $display("FIGURE copies_per_cycle %0.4f", rate);
    $display("workload: %0d copies in %0d cycles", window_copies, window_cycles);
    if (window_copies < longint'(PORTS) * window_cycles)
      bench_fail($sformatf("workload carried %0d copies in %0d cycles, one pass per slice per cycle gives %0d",
                           window_copies, window_cycles, longint'(PORTS) * window_cycles));
  endtask

  task test_uniform();
    real rate;
    for (int s = 0; s < SLICES; s++) begin
      build_chain(s, 2, -1);
      heads[s] = built;
      heads[s].push_back(build_single(s, -1));
    end
    load_staged();
    for (int s = 0; s < SLICES; s++)
      traffic(s, GEN_HEADS, 0, 0);
    window_len = 4000;
    window_state = 1;
    while (window_state != 3)
      @(posedge pins.clk);
    window_state = 0;
    stop_traffic();
    wait_drain(3000, "uniform");
    rate = real'(window_copies) / real'(window_cycles);
    $display("FIGURE copies_per_cycle_uniform %0.4f", rate);
  endtask

  task test_backpressure();
    logic [9:0] mix [SLICES][$];
    logic [9:0] stream [SLICES][$];
    int target [SLICES];
    int rotate;
    int alone;
    int held;
    real rate;

    for (int s = 0; s < SLICES; s++) begin
      build_chain(s, 2, -1);
      mix[s] = built;
      mix[s].push_back(build_single(s, -1));
    end

    // Every slice streams to a port of its own, the ports rotated away from the slices' numbers.
    // Two of three copies are heads, whose order at the port is fixed by the intake's.
    rotate = 1 + int'(urange(PORTS - 1));
    for (int s = 0; s < SLICES; s++) begin
      target[s] = (s + rotate) % PORTS;
      build_chain(s, 2, target[s]);
      stream[s].delete();
      stream[s].push_back(built[0]);
      stream[s].push_back(build_single(s, target[s]));
    end
    load_staged();

    // ready toggling in every cycle, in opposite phases on neighbouring ports
    for (int s = 0; s < SLICES; s++) begin
      heads[s] = stream[s];
      traffic(s, GEN_HEADS, 0, 0);
    end
    all_ready(READY_TOGGLE, 50);
    clk_cycles(100);
    gapless = '1;
    clk_cycles(1000);

    // one port held not ready for 1,000 cycles leaves the other ports streaming
    alone = int'(urange(SLICES));
    held = target[alone];
    all_ready(READY_ON, 100);
    gapless = '0;
    clk_cycles(20);
    ready_mode[held] = READY_OFF;
    gapless = ~(PORTS'(1) << held);
    clk_cycles(1000);
    ready_mode[held] = READY_ON;
    gapless = '1;
    clk_cycles(200);

    // all eight ports held not ready at once for 1,000 cycles
    all_ready(READY_OFF, 0);
    clk_cycles(1000);
    all_ready(READY_ON, 100);
    clk_cycles(200);
    gapless = '0;
    stop_traffic();
    wait_drain(2000, "streams under held and toggling ready");

    // one slice sends every copy to one port with ready high: one copy per cycle
    heads[alone] = stream[alone];
    traffic(alone, GEN_HEADS, 0, 0);
    clk_cycles(20);
    gapless[held] = 1'b1;
    window_len = 2000;
    window_state = 1;
    while (window_state != 3)
      @(posedge pins.clk);
    window_state = 0;
    gapless = '0;
    stop_traffic();
    wait_drain(2000, "single port stream");
    rate = real'(window_copies) / real'(window_cycles);
    $display("FIGURE single_port_copies_per_cycle %0.4f", rate);
    $display("backpressure: slice %0d alone to port %0d, %0d copies in %0d cycles", alone, held, window_copies, window_cycles);
    if (rate < 0.99)
      bench_fail($sformatf("slice %0d alone carried %0.4f copies per cycle to port %0d with ready high, one per cycle expected",
                           alone, rate, held));

    // random traffic, with each port's ready drawn for each phase
    for (int s = 0; s < SLICES; s++)
      heads[s] = mix[s];
    for (int phase = 0; phase < 12; phase++) begin
      for (int s = 0; s < SLICES; s++)
        traffic(s, GEN_HEADS, int'(urange(40)), 4 + int'(urange(12)));
      for (int p = 0; p < PORTS; p++) begin
        int draw;
        draw = int'(urange(10));
        ready_mode[p] = draw == 0 ? READY_OFF : draw == 1 ? READY_ON : draw == 2 ? READY_TOGGLE : READY_RANDOM;
        ready_pct[p] = 20 + int'(urange(75));
      end
      clk_cycles(500);
    end
    stop_traffic();
    all_ready(READY_ON, 100);
    wait_drain(4000, "backpressure");
    $display("backpressure: %0d descriptors, %0d copies", model.taken_count, model.copies);
  endtask

  task test_list_hazard();
    logic [9:0] probe [4];
    node_t first_value [4];
    node_t second_value [4];
    logic [9:0] x1, h1, x2, h2, s2, x3, h3, s3, y3, x5, h5, x6, h6, x7, h7, s7;
    int heads_first;
    node_t new_h5;
    node_t value;
    node_t old_h2;
    node_t new_h1;
    node_t new_h2;
    node_t new_h3;
    logic [31:0] status;
    longint posted;
    longint landed;
    int key;
    int slice_probe;
    bit hold_seen;

    // rewrite and read back one node in each bank of one slice, same address within the banks
    slice_probe = int'(urange(SLICES));
    probe[0] = alloc_node(slice_probe);
    for (int b = 0; b < 4; b++) begin
      probe[b] = {2'(b), probe[0][7:0]};
      node_used[slice_probe][probe[b]] = 1;
      first_value[b] = {urand(), 2'(urand())};
      second_value[b] = {urand(), 2'(urand())};
    end
    for (int b = 0; b < 4; b++)
      list_load(slice_probe, probe[b], first_value[b]);
    for (int b = 0; b < 4; b++)
      list_expect(slice_probe, probe[b], first_value[b], "first write read back");
    for (int b = 3; b >= 0; b--)
      list_load(slice_probe, probe[b], second_value[b]);
    for (int b = 0; b < 4; b++)
      list_expect(slice_probe, probe[b], second_value[b], "rewrite read back");

    // lists for the hazard cases: slice 1 steady traffic, slice 2 parked walks, slice 3 a held intake
    x1 = alloc_node(1);
    h1 = alloc_node(1);
    stage(1, x1, cheap_node(h1, port_for(1), 0));
    stage(1, h1, cheap_node(10'(urand()), port_for(1), 1));
    build_chain(2, 2, 2);
    x2 = built[0];
    h2 = built[1];
    s2 = build_single(2, 2);
    x3 = alloc_node(3);
    h3 = alloc_node(3);
    y3 = alloc_node(3);
    stage(3, x3, cheap_node(h3, port_for(3), 0));
    stage(3, h3, cheap_node(10'(urand()), port_for(3), 1));
    stage(3, y3, cheap_node(10'(urand()), port_for(3), 1));
    s3 = build_single(3, 3);
    load_staged();

    // steady traffic through x1 -> h1 keeps cursors at h1; the write must still land
    reg_write(1, R_SCHED, 32'h0200_0000);
    heads[1].delete();
    heads[1].push_back(x1);
    traffic(1, GEN_HEADS, 0, 0);
    clk_cycles(200);
    void'(model.node_readback(1, h1, value));
    new_h1 = make_node(node_next(value), value[17:10], value[31:18] ^ 14'h2A5, node_last(value));
    list_load(1, h1, new_h1);
    posted = write_post_end[1];
    hold_seen = 0;
    landed = -1;
    for (int i = 0; i < POLL_LIMIT && landed < 0; i++) begin
      longint taken_before;
      taken_before = intake_taken[1];
      slice_status(1, status);
      // a hold seen in two reads in a row lasted between them: the intake buffer takes two at most
      if (hold_seen && status[0] && apb_start_taken[1] - taken_before > 2)
        bench_fail($sformatf("slice 1 took %0d descriptors while WRITE_HOLD was set", apb_start_taken[1] - taken_before));
      hold_seen = status[1];
      if (!status[0]) begin
        landed = cycle;
        model.commit(1, cycle);
      end
    end
    if (landed < 0)
      bench_fail("write to a node under steady traffic never landed");
    else if (landed - posted > LAND_BOUND)
      bench_fail($sformatf("write under steady traffic landed after %0d cycles, bound %0d", landed - posted, LAND_BOUND));
    $display("FIGURE list_write_land_cycles %0d", landed - posted);
    clk_cycles(300);
    gen_mode[1] = GEN_NONE;
    wait_drain(2000, "steady traffic");
    reg_write(1, R_SCHED, SCHED_RESET);

    // a pending write reads back as its new value, other nodes as the bank holds them
    park(2, 2, x2, s2, "parked walks");
    void'(model.node_readback(2, h2, old_h2));
    new_h2 = make_node(node_next(old_h2), old_h2[17:10], old_h2[31:18] ^ 14'h1C3, 1);
    list_write_once(2, h2, new_h2);
    if (apb_err)
      bench_fail("LIST_WRITE refused with no write pending");
    require_old(2, h2, old_h2);
    slice_status(2, status);
    if (!status[0])
      bench_fail("WRITE_PENDING clear while walks are parked on the node");
    list_expect(2, h2, new_h2, "pending node");
    void'(model.node_readback(2, x2, value));
    list_expect(2, x2, value, "node beside a pending write");
    slice_status(2, status);
    if (status[1:0] != 2'b11)
      bench_fail($sformatf("STATUS %h after the write waited more than 64 cycles, WRITE_PENDING and WRITE_HOLD expected", status));
    ready_mode[2] = READY_ON;
    wait_landed(2, POLL_LIMIT, landed);
    wait_drain(2000, "parked walks");
    list_expect(2, h2, new_h2, "landed node");
    void'(push_desc(2, x2, next_bucket(2)));
    wait_drain(200, "walk after landing");
    reg_write(2, R_SCHED, SCHED_RESET);

    // a descriptor with the written head waits in the intake while the write is pending
    reg_write(3, R_SCHED, 32'h0200_0000);
    for (int i = 0; i < 5; i++)
      void'(push_desc(3, x3, next_bucket(3)));
    heads[3].delete();
    heads[3].push_back(s3);
    traffic(3, GEN_HEADS, 0, 0);
    clk_cycles(60);
    void'(model.node_readback(3, h3, value));
    new_h3 = make_node(y3, value[17:10], value[31:18] ^ 14'h0F0, 0);
    list_write_once(3, h3, new_h3);
    if (apb_err)
      bench_fail("LIST_WRITE refused with no write pending");
    require_old(3, h3, value);
    gen_mode[3] = GEN_NONE;
    key = push_desc(3, h3, next_bucket(3));
    while (!model.walks.exists(key))
      @(posedge pins.clk);
    model.require(model.walks[key], h3, new_h3);
    wait_landed(3, POLL_LIMIT, landed);
    wait_drain(3000, "held intake");
    if (model.walks[key].matched != 2)
      bench_fail($sformatf("descriptor held at the intake gave %0d copies, 2 expected from the new list", model.walks[key].matched));
    void'(push_desc(3, h3, next_bucket(3)));
    wait_drain(200, "new list");
    reg_write(3, R_SCHED, SCHED_RESET);

    // a full recirculation queue parked on one node: x copies leave, h copies wait at a port
    // held not ready, and new descriptors win every slot until no copy FIFO entry is free
    x5 = alloc_node(5);
    h5 = alloc_node(5);
    stage(5, x5, cheap_node(h5, port_for(5), 0));
    stage(5, h5, cheap_node(10'(urand()), port_for(4), 1));
    load_staged();
    reg_write(5, R_SCHED, 32'h0200_0000);
    ready_mode[4] = READY_OFF;
    bucket_span[5] = 0;
    heads[5].delete();
    heads[5].push_back(x5);
    traffic(5, GEN_HEADS, 0, 0);
    wait_stalled(5, 40, 3000, "full queue");
    gen_mode[5] = GEN_NONE;
    slice_status(5, status);
    $display("list_hazard: QUEUE_COUNT %0d with the queue parked", status[22:16]);
    if (status[22:16] < RECIRC_DEPTH - 24)
      bench_fail($sformatf("slice 5 STATUS %h with a parked full queue, QUEUE_COUNT of %0d at least expected", status, RECIRC_DEPTH - 24));
    void'(model.node_readback(5, h5, value));
    new_h5 = make_node(node_next(value), value[17:10], value[31:18] ^ 14'h2B4, 1);
    list_write_once(5, h5, new_h5);
    require_old(5, h5, value);
    clk_cycles(100);
    slice_status(5, status);
    if (status[1:0] != 2'b11)
      bench_fail($sformatf("slice 5 STATUS %h with a full queue parked on the written node", status));
    ready_mode[4] = READY_ON;
    wait_landed(5, POLL_LIMIT, landed);
    wait_drain(3000, "full queue");
    key = push_desc(5, x5, next_bucket(5));
    wait_drain(200, "walk after the full queue");
    if (model.walks[key].values[1] != new_h5)
      bench_fail("walk after the full queue did not read the landed node");
    reg_write(5, R_SCHED, SCHED_RESET);

    // lists for a queue filled from empty (slice 6) and for a walk parked in each entry (slice 7)
    x6 = alloc_node(6);
    h6 = alloc_node(6);
    stage(6, x6, cheap_node(h6, port_for(6), 0));
    stage(6, h6, cheap_node(10'(urand()), port_for(6), 1));
    h7 = 10'h155;
    node_used[7][h7] = 1;
    x7 = alloc_node(7);
    s7 = alloc_node(7);
    stage(7, x7, cheap_node(h7, port_for(7), 0));
    stage(7, h7, cheap_node(10'(urand()), port_for(7), 1));
    stage(7, s7, cheap_node(10'(urand()), port_for(7), 1));
    load_staged();

    // with SHARE 0, recirculated passes pay the token count down to 0 and new descriptors win
    for (int s = 6; s < 8; s++) begin
      reg_write(s, R_SCHED, 32'h0200_0000);
      bucket_span[s] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      void'(push_desc(6, x6, next_bucket(6)));
      void'(push_desc(7, x7, next_bucket(7)));
    end
    wait_drain(500, "token count paid down");

    // new descriptors take every slot while a queue entry is free, so an empty queue takes
    // exactly RECIRC_DEPTH of them before the first recirculated pass
    model.trace[6] = "";
    model.trace_on[6] = 1;
    for (int i = 0; i < RECIRC_DEPTH + 16; i++)
      void'(push_desc(6, x6, next_bucket(6)));
    wait_drain(2000, "queue filled from empty");
    model.trace_on[6] = 0;
    heads_first = 0;
    while (heads_first < model.trace[6].len() && model.trace[6][heads_first] == "N")
      heads_first++;
    $display("list_hazard: %0d head copies before the first recirculated one", heads_first);
    if (heads_first != RECIRC_DEPTH)
      bench_fail($sformatf("slice 6 admitted %0d new descriptors into an empty queue before a recirculated pass, %0d expected",
                           heads_first, RECIRC_DEPTH));
    reg_write(6, R_SCHED, SCHED_RESET);

    // The walk x7 -> h7 is the only one in slice 7, and single-copy descriptors behind it fill
    // the copy path of its port held not ready, so its cursor stays at h7 in one queue entry
    // and a write to h7 must wait. Each round pushes the queue once, so over RECIRC_DEPTH
    // rounds the walk is parked in every entry.
    for (int round = 0; round < RECIRC_DEPTH; round++) begin
      node_t old_h7;
      node_t new_h7;
      ready_mode[7] = READY_OFF;
      key = push_desc(7, x7, next_bucket(7));
      for (int i = 0; i < 32; i++)
        void'(push_desc(7, s7, next_bucket(7)));
      wait_stalled(7, 8, 1000, "walk parked in a queue entry");
      void'(model.node_readback(7, h7, old_h7));
      new_h7 = make_node(node_next(old_h7), old_h7[17:10], old_h7[31:18] ^ 14'h3, 1);
      list_write_once(7, h7, new_h7);
      if (apb_err)
        bench_fail("LIST_WRITE refused with no write pending");
      if (!model.walks.exists(key))
        bench_fail($sformatf("round %0d: the walk to park in the queue was never taken", round));
      else
        model.require(model.walks[key], h7, old_h7);
      slice_status(7, status);
      if (!status[0])
        bench_fail($sformatf("round %0d: the write to slice 7 node %0d landed while a parked walk pointed at it", round, h7));
      ready_mode[7] = READY_ON;
      wait_drain(1000, "walk parked in a queue entry");
    end
    wait_landed(7, POLL_LIMIT, landed);
    reg_write(7, R_SCHED, SCHED_RESET);
    ended_walks();
  endtask

  // A walk ends on its last node, whose next field is not a cursor. Every slice streams
  // single-copy descriptors whose node names the written node in its next field, so no walk
  // ever points at it: the write lands at once and costs the intake one transfer for its slot.
  // The streamed node moves through the four banks in four rounds.
  task ended_walks();
    logic [9:0] target [SLICES];
    logic [9:0] single [SLICES][4];
    node_t value;
    node_t new_value [SLICES];
    longint landed;
    for (int k = 0; k < SLICES; k++) begin
      target[k] = alloc_node(k);
      stage(k, target[k], cheap_node(10'(urand()), port_for(k), 1));
      for (int b = 0; b < 4; b++) begin
        single[k][b] = {2'(b), 8'(urand())};
        while (node_used[k][single[k][b]])
          single[k][b] = {2'(b), 8'(urand())};
        node_used[k][single[k][b]] = 1;
        stage(k, single[k][b], cheap_node(target[k], port_for(k), 1));
      end
    end
    load_staged();
    for (int k = 0; k < SLICES; k++) begin
      void'(model.node_readback(k, target[k], value));
      new_value[k] = make_node(node_next(value), value[17:10], value[31:18] ^ 14'h1E1, 1);
    end
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        heads[k].delete();
        heads[k].push_back(single[k][(k + round) % 4]);
        traffic(k, GEN_HEADS, 0, 0);
      end
      clk_cycles(20);
      for (int k = 0; k < SLICES; k++) begin
        longint start;
        longint taken_before;
        longint lost;
        start = cycle;
        taken_before = intake_taken[k];
        list_write_once(k, target[k], new_value[k]);
        if (apb_err)
          bench_fail("LIST_WRITE refused with no write pending");
        wait_landed(k, 1, landed);
        clk_cycles(100);
        lost = (cycle - start) - (intake_taken[k] - taken_before);
        if (lost > 2)
          bench_fail($sformatf("slice %0d lost %0d intake transfers to a write that no walk points at", k, lost));
      end
      stop_traffic();
      wait_drain(1000, "ended walks");
    end
  endtask

  task test_order();
    logic [9:0] single [SLICES];
    logic [9:0] chain [SLICES][$];
    int keys [SLICES][$];
    int bucket [SLICES];
    real worst;
    int stream;
    int sweep_slice;

    for (int s = 0; s < SLICES; s++) begin
      single[s] = build_single(s, s);
      built.delete();
      for (int i = 0; i < 3; i++)
        built.push_back(alloc_node(s));
      chain[s] = built;
    end
    for (int s = 0; s < SLICES; s++) begin
      int qa;
      int qb;
      qa = int'(urange(PORTS));
      qb = (qa + 1 + int'(urange(PORTS - 1))) % PORTS;
      stage(s, chain[s][0], cheap_node(chain[s][1], port_for(qa), 0));
      stage(s, chain[s][1], cheap_node(chain[s][2], port_for(qb), 0));
      stage(s, chain[s][2], cheap_node(10'(urand()), port_for(qa), 1));
    end
    load_staged();

    // single-copy descriptors of one bucket: one per cycle
    stream = 200;
    for (int s = 0; s < SLICES; s++) begin
      bucket[s] = int'(urange(BUCKETS));
      for (int i = 0; i < stream; i++)
        keys[s].push_back(push_desc(s, single[s], 9'(bucket[s])));
    end
    wait_drain(2000, "single-copy stream");
    worst = 1.0;
    for (int s = 0; s < SLICES; s++) begin
      longint first_taken;
      longint last_taken;
      longint first_copy;
      longint last_copy;
      real rate;
      first_taken = model.walks[keys[s][0]].taken;
      last_taken = model.walks[keys[s][stream - 1]].taken;
      first_copy = model.walks[keys[s][0]].first_copy;
      last_copy = model.walks[keys[s][stream - 1]].first_copy;
      rate = real'(stream) / real'(last_taken - first_taken + 1);
      if (rate < worst)
        worst = rate;
      if (last_taken - first_taken != stream - 1)
        bench_fail($sformatf("slice %0d took %0d single-copy descriptors of one bucket in %0d cycles", s, stream, last_taken - first_taken + 1));
      if (last_copy - first_copy != stream - 1)
        bench_fail($sformatf("port %0d sent %0d single-copy copies in %0d cycles", s, stream, last_copy - first_copy + 1));
    end
    $display("FIGURE single_copy_bucket_rate %0.4f", worst);

    // multi-copy descriptors back to back in one bucket, and mixes with single-copy ones
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        all_ready(READY_RANDOM, 60);
      for (int s = 0; s < SLICES; s++) begin
        int second;
        second = (bucket[s] + 1 + int'(urange(BUCKETS - 1))) % BUCKETS;
        for (int i = 0; i < 60; i++) begin
          int draw;
          logic [9:0] head;
          draw = int'(urange(4));
          head = draw == 0 ? chain[s][0] : draw == 1 ? chain[s][1] : draw == 2 ? chain[s][2] : single[s];
          void'(push_desc(s, head, 9'((round == 1 && chance(30)) ? second : bucket[s])));
        end
      end
      wait_drain(4000, "one-bucket mix");
    end

    // every bucket in use: slice k draws from buckets 64k to 64k+63, and all of its copies
    // share one port, so a descriptor started before its bucket's owner ends is seen
    for (int s = 0; s < SLICES; s++) begin
      build_chain(s, 4, s);
      heads[s].delete();
      for (int i = 0; i < 3; i++)
        heads[s].push_back(built[i]);
      heads[s].push_back(single[s]);
    end
    load_staged();
    for (int s = 0; s < SLICES; s++) begin
      traffic(s, GEN_HEADS, 0, BUCKETS / SLICES);
      bucket_base[s] = s * BUCKETS / SLICES;
    end
    all_ready(READY_RANDOM, 85);
    clk_cycles(2500);
    stop_traffic();
    all_ready(READY_ON, 100);
    wait_drain(3000, "every bucket");

    // every bucket of one slice, walking while every last-flag word of every slice is loaded
    sweep_slice = int'(urange(SLICES));
    flag_sweep_mark();
    bucket_sweep(sweep_slice);
    flag_sweep_load();
    wait_drain(40000, "bucket sweep");
    flag_sweep_walk();
  endtask

  // Each bucket is owned in turn by a long walk, while short walks of the nine buckets that
  // differ from it in one bit start and end. A descriptor of the owned bucket waits behind
  // them and must not start before the long walk ends, whichever busy bit those walks clear.
  task bucket_sweep(int slice);
    logic [9:0] long_head;
    logic [9:0] short_head;
    logic [9:0] single;
    build_chain(slice, 12, slice);
    long_head = built[0];
    build_chain(slice, 2, slice);
    short_head = built[0];
    single = build_single(slice, slice);
    load_staged();
    for (int b = 0; b < BUCKETS; b++) begin
      void'(push_desc(slice, long_head, 9'(b)));
      for (int k = 0; k < 9; k++)
        void'(push_desc(slice, short_head, 9'(b ^ (1 << k))));
      void'(push_desc(slice, single, 9'(b)));
    end
  endtask

  // Slice k rewrites bit positions 4k to 4k+4 (modulo 32) of each of its 32 last-flag words,
  // so every node index leads on to another node in at least one slice. One of the five nodes
  // is last, the first in words 1 to 31 and the fifth in word 0, and the others lead to the
  // last node of word 0. All other nodes are written first and the last nodes after them in
  // ascending words, then the last node of word 0 once more, so that a flag written to the
  // wrong word or position is left wrong. Nodes of identical content in a row cost two
  // register writes each.
  function logic [9:0] flag_node(int slice, int word, int position);
    return 10'(word * 32 + (4 * slice + position) % 32);
  endfunction

  function int flag_last_position(int word);
    return word == 0 ? 4 : 0;
  endfunction

  function void flag_sweep_mark();
    for (int k = 0; k < SLICES; k++)
      for (int w = 0; w < NODES / 32; w++)
        for (int j = 0; j < 5; j++)
          node_used[k][flag_node(k, w, j)] = 1;
  endfunction

  task flag_sweep_load();
    node_t body [SLICES];
    node_t tail [SLICES];
    longint landed;
    for (int k = 0; k < SLICES; k++) begin
      body[k] = cheap_node(flag_node(k, 0, 4), port_for(k), 0);
      tail[k] = make_node(flag_node(k, 0, 4), body[k][17:10], body[k][31:18], 1);
    end
    for (int w = 0; w < NODES / 32; w++)
      for (int j = 0; j < 5; j++)
        for (int k = 0; k < SLICES; k++)
          if (j != flag_last_position(w))
            list_load(k, flag_node(k, w, j), body[k]);
    for (int w = 0; w < NODES / 32; w++)
      for (int k = 0; k < SLICES; k++)
        list_load(k, flag_node(k, w, flag_last_position(w)), tail[k]);
    for (int k = 0; k < SLICES; k++)
      list_load(k, flag_node(k, 0, 4), tail[k]);
    for (int k = 0; k < SLICES; k++)
      wait_landed(k, 20, landed);
  endtask

  // Each multi-copy head is followed at once by a single-copy descriptor of its bucket, whose
  // copy must wait for both copies of the first. Then the last nodes, as heads of single-copy
  // descriptors of one bucket, must run at one per cycle.
  task flag_sweep_walk();
    int first_key [SLICES];
    int last_key [SLICES];
    int bucket;
    longint spread;
    for (int w = 0; w < NODES / 32; w++) begin
      for (int j = 0; j < 5; j++) begin
        if (j == flag_last_position(w))
          continue;
        for (int k = 0; k < SLICES; k++) begin
          logic [9:0] n;
          n = flag_node(k, w, j);
          void'(push_desc(k, n, 9'(n)));
          void'(push_desc(k, flag_node(k, 0, 4), 9'(n)));
        end
      end
    end
    wait_drain(30000, "every flag word with a multi-copy head");
    for (int k = 0; k < SLICES; k++) begin
      bucket = int'(urange(BUCKETS));
      first_key[k] = key_of(k, seq_next[k]);
      for (int round = 0; round < 2; round++)
        for (int w = 0; w < NODES / 32; w++)
          last_key[k] = push_desc(k, flag_node(k, w, flag_last_position(w)), 9'(bucket));
    end
    wait_drain(2000, "every last node as a single-copy head");
    for (int k = 0; k < SLICES; k++) begin
      spread = model.walks[last_key[k]].taken - model.walks[first_key[k]].taken;
      if (spread != 2 * NODES / 32 - 1)
        bench_fail($sformatf("slice %0d took %0d single-copy descriptors of one bucket in %0d cycles",
                             k, 2 * NODES / 32, spread + 1));
    end
  endtask

  // a node whose ten index bits are all inverted in a second free node
  function logic [9:0] alloc_pair(int slice);
    int n;
    n = int'(urange(NODES));
    while (node_used[slice][n] || node_used[slice][n ^ (NODES - 1)])
      n = int'(urange(NODES));
    node_used[slice][n] = 1;
    node_used[slice][n ^ (NODES - 1)] = 1;
    return 10'(n);
  endfunction

  // Every slice walks into parity and loop errors in three rounds. The second round logs nodes
  // whose index bits are the inverse of the first round's. Between rounds each counter is cleared
  // and read, and the last access to a slice before the next round is the clear of one counter,
  // the parity counter and the loop counter in turn.
  task test_errors();
    logic [9:0] good [SLICES];
    logic [9:0] p0 [SLICES][2];
    logic [9:0] bad_open [SLICES][2];
    logic [9:0] bad_last [SLICES];
    logic [9:0] loop_a [SLICES][2];
    logic [9:0] loop_b [SLICES];

    for (int s = 0; s < SLICES; s++) begin
      good[s] = alloc_node(s);
      bad_open[s][0] = alloc_pair(s);
      bad_open[s][1] = ~bad_open[s][0];
      loop_a[s][0] = alloc_pair(s);
      loop_a[s][1] = ~loop_a[s][0];
      p0[s][0] = alloc_node(s);
      p0[s][1] = alloc_node(s);
      bad_last[s] = alloc_node(s);
      loop_b[s] = alloc_node(s);
      stage(s, good[s], cheap_node(10'(urand()), port_for(-1), 1));
      stage(s, bad_last[s], bad_parity(cheap_node(10'(urand()), port_for(-1), 1)));
      stage(s, loop_b[s], cheap_node(loop_a[s][0], port_for(-1), 0));
      for (int v = 0; v < 2; v++) begin
        stage(s, p0[s][v], cheap_node(bad_open[s][v], port_for(-1), 0));
        stage(s, bad_open[s][v], bad_parity(cheap_node(good[s], port_for(-1), 0)));
        stage(s, loop_a[s][v], cheap_node(loop_b[s], port_for(-1), 0));
      end
    end
    load_staged();

    for (int round = 0; round < 3; round++) begin
      int v;
      v = round % 2;
      for (int s = 0; s < SLICES; s++) begin
        logic [8:0] x, y, z, w;
        w = next_bucket(s);
        z = next_bucket(s);
        x = next_bucket(s);
        y = next_bucket(s);
        void'(push_desc(s, loop_a[s][v], w));
        void'(push_desc(s, bad_last[s], z));
        void'(push_desc(s, p0[s][v], x));
        void'(push_desc(s, good[s], x));
        void'(push_desc(s, bad_open[s][v], y));
        void'(push_desc(s, good[s], y));
        void'(push_desc(s, good[s], z));
        void'(push_desc(s, good[s], w));
      end
      wait_drain(20000, "error walks");

      for (int s = 0; s < SLICES; s++) begin
        if (model.parity_errors[s] != 3 || model.loop_errors[s] != 1)
          bench_fail($sformatf("bench: slice %0d error walks did not end as planned", s));
        reg_expect(s, R_PARITY_ERRORS, 32'(model.parity_errors[s]), 32'hFFFF, "parity errors");
        reg_expect(s, R_LOOP_ERRORS, 32'(model.loop_errors[s]), 32'hFFFF, "loop errors");
        reg_expect(s, R_PARITY_NODE, 32'(bad_open[s][v]), 32'h3FF, "last parity error node");
        reg_expect(s, R_LOOP_HEAD, 32'(loop_a[s][v]), 32'h3FF, "last loop error head");
      end

      // clearing one counter leaves the other, and the other slices, as they were
      for (int s = 0; s < SLICES; s++) begin
        if ((s + round) % 2 == 0) begin
          reg_write(s, R_LOOP_ERRORS, urand());
          reg_expect(s, R_LOOP_ERRORS, 32'h0, 32'hFFFF, "loop errors after a write");
          reg_expect(s, R_PARITY_ERRORS, 32'(model.parity_errors[s]), 32'hFFFF, "parity errors after a write to LOOP_ERRORS");
          reg_write(s, R_PARITY_ERRORS, urand());
        end else begin
          reg_write(s, R_PARITY_ERRORS, urand());
          reg_expect(s, R_PARITY_ERRORS, 32'h0, 32'hFFFF, "parity errors after a write");
          reg_expect(s, R_LOOP_ERRORS, 32'(model.loop_errors[s]), 32'hFFFF, "loop errors after a write to PARITY_ERRORS");
          reg_write(s, R_LOOP_ERRORS, urand());
        end
      end
      for (int s = 0; s < SLICES; s++)
        if ((s + round) % 2 == 0)
          reg_expect(s, R_PARITY_ERRORS, 32'h0, 32'hFFFF, "parity errors after a write");
        else
          reg_expect(s, R_LOOP_ERRORS, 32'h0, 32'hFFFF, "loop errors after a write");
      // the read above moved the slice off the cleared register; clear once more to end on it
      for (int s = 0; s < SLICES; s++)
        if ((s + round) % 2 == 0)
          reg_write(s, R_PARITY_ERRORS, urand());
        else
          reg_write(s, R_LOOP_ERRORS, urand());
    end
  endtask

  task test_lending();
    int borrower [4][4];
    int lender [4][4];
    int share_b [4][4];
    int share_l [4][4];
    int limit_b [4][4];
    int lend_bits [4][4];
    bit climbing;
    longint head_start [SLICES];
    longint recirc_start [SLICES];
    int burst_borrower [2];
    int burst_lender [2];
    int burst_bits [2];
    int burst_share [2];
    int burst_limit [2];

    // north row 0 2 4 6, south row 1 3 5 7; bit 8 lends west, bit 9 east
    borrower[0] = '{2, 4, 3, 5};
    lender[0] = '{0, 6, 1, 7};
    share_b[0] = '{32, 32, 32, 32};
    share_l[0] = '{64, 96, 96, 96};
    limit_b[0] = '{512, 512, 160, 512};
    lend_bits[0] = '{2, 3, 2, 2};
    borrower[1] = '{0, 6, 1, 7};
    lender[1] = '{2, 4, 3, 5};
    share_b[1] = '{32, 32, 32, 32};
    share_l[1] = '{64, 64, 128, 96};
    limit_b[1] = '{512, 512, 512, 0};
    lend_bits[1] = '{1, 2, 3, 2};

    // Windows 2 and 3 lend from below full. Each lender starts a two-node walk every 4 cycles,
    // so its recirculated passes keep its count under 256 while SHARE adds 128 between walks.
    // Its queue empties between walks, but a count that stays below 512 - SHARE has no spare,
    // and the borrower receives nothing.
    borrower[2] = '{2, 4, 3, 5};
    lender[2] = '{0, 6, 1, 7};
    borrower[3] = '{0, 6, 1, 7};
    lender[3] = '{2, 4, 3, 5};
    lend_bits[2] = '{2, 1, 2, 1};
    lend_bits[3] = '{1, 2, 1, 2};
    for (int window = 2; window < 4; window++) begin
      share_b[window] = '{32, 48, 32, 64};
      share_l[window] = '{32, 32, 32, 32};
      limit_b[window] = '{512, 512, 768, 512};
    end

    for (int s = 0; s < SLICES; s++) begin
      build_chain(s, 2, s);
      multi_head[s] = built[0];
      single_head[s] = built[1];
    end
    load_staged();
    regulate_limit = 12;

    for (int window = 0; window < 4; window++) begin
      climbing = window >= 2;
      for (int i = 0; i < 4; i++) begin
        int b;
        int l;
        b = borrower[window][i];
        l = lender[window][i];
        reg_write(l, R_SCHED, {6'h0, 10'd512, 6'h0, 2'(lend_bits[window][i]), 8'(share_l[window][i])});
        reg_write(b, R_SCHED, {6'h0, 10'(limit_b[window][i]), 6'h0, 2'b00, 8'(share_b[window][i])});
        traffic(b, GEN_REGULATED, 0, 0);
        if (climbing) begin
          heads[l].delete();
          heads[l].push_back(multi_head[l]);
          traffic(l, GEN_HEADS, 0, 0);
          gen_period[l] = 4;
        end
      end
      clk_cycles(400);
      for (int s = 0; s < SLICES; s++) begin
        head_start[s] = model.head_copies[s];
        recirc_start[s] = model.recirc_copies[s];
      end
      clk_cycles(2000);
      for (int i = 0; i < 4; i++) begin
        int b;
        int l;
        int credit;
        bit alternate;
        bit tied;
        real expected;
        real measured;
        longint heads_seen;
        longint recirc_seen;
        b = borrower[window][i];
        l = lender[window][i];
        heads_seen = model.head_copies[b] - head_start[b];
        recirc_seen = model.recirc_copies[b] - recirc_start[b];
        // the lender's link toward the borrower, and whether its lending alternates
        alternate = lend_bits[window][i] == 3;
        tied = (l < b) ? !lend_bits[window][i][1] : !lend_bits[window][i][0];
        credit = (tied || climbing) ? 0 : share_l[window][i];
        expected = model.recirc_fraction(share_b[window][i], limit_b[window][i], credit, alternate, 20000);
        measured = real'(recirc_seen) / real'(heads_seen + recirc_seen);
        $display("lending: slice %0d borrows from slice %0d (share %0d, limit %0d, lend bits %0d%0s): recirculated share %0.4f, expected %0.4f",
                 b, l, share_b[window][i], limit_b[window][i], lend_bits[window][i], climbing ? ", lender below full" : ", lender full",
                 measured, expected);
        if (measured - expected > 0.003 || expected - measured > 0.003)
          bench_fail($sformatf("slice %0d recirculated share %0.4f, expected %0.4f", b, measured, expected));
      end
      stop_traffic();
      wait_drain(3000, "lending");
      for (int s = 0; s < SLICES; s++)
        reg_write(s, R_SCHED, SCHED_RESET);
    end

    // a borrowed count above full: each borrower idles until credit has raised its count to
    // BORROW_LIMIT, then a burst keeps both heads eligible, so every slot from the first
    // recirculated pass on follows the token rule
    burst_borrower = '{2, 5};
    burst_lender = '{0, 7};
    burst_bits = '{2, 1};
    burst_share = '{8, 40};
    burst_limit = '{744, 640};
    for (int i = 0; i < 2; i++) begin
      reg_write(burst_lender[i], R_SCHED, {6'h0, 10'd512, 6'h0, 2'(burst_bits[i]), 8'(BURST_CREDIT)});
      reg_write(burst_borrower[i], R_SCHED, {6'h0, 10'(burst_limit[i]), 6'h0, 2'b00, 8'(burst_share[i])});
    end
    clk_cycles(50);
    for (int i = 0; i < 2; i++) begin
      int b;
      b = burst_borrower[i];
      model.trace[b] = "";
      model.trace_on[b] = 1;
      bucket_span[b] = 0;
      for (int d = 0; d < 40; d++)
        void'(push_desc(b, multi_head[b], next_bucket(b)));
    end
    wait_drain(2000, "borrowed burst");
    for (int i = 0; i < 2; i++) begin
      int b;
      int first;
      string expected;
      string seen;
      b = burst_borrower[i];
      model.trace_on[b] = 0;
      expected = model.token_pattern(burst_limit[i], burst_share[i], burst_limit[i], BURST_CREDIT, BURST_SLOTS);
      first = -1;
      for (int c = 0; c < model.trace[b].len() && first < 0; c++)
        if (model.trace[b][c] == "R")
          first = c;
      seen = first < 0 ? "" : model.trace[b].substr(first, first + BURST_SLOTS - 1);
      $display("lending: slice %0d burst from a borrowed count of %0d: %0s, expected %0s", b, burst_limit[i], seen, expected);
      if (seen != expected)
        bench_fail($sformatf("slice %0d passes after a borrowed count of %0d: %0s, the token rule gives %0s",
                             b, burst_limit[i], seen, expected));
    end
    for (int i = 0; i < 2; i++) begin
      reg_write(burst_lender[i], R_SCHED, SCHED_RESET);
      reg_write(burst_borrower[i], R_SCHED, SCHED_RESET);
    end
    token_bursts();
  endtask

  // the count an idle slice settles at: SHARE fills it to 512, and credit to BORROW_LIMIT above that
  function int idle_count(int share, int borrow_limit, int credit);
    if (share == 0 || credit == 0)
      return -1;
    return borrow_limit > 512 ? borrow_limit : 512;
  endfunction

  // the bits of the credit that change the slot pattern, each with its value: bit 2j+v for bit j at value v
  function bit [15:0] credit_reach(int share, int borrow_limit, int credit);
    string expected;
    int start;
    int r;
    int n;
    credit_reach = '0;
    start = idle_count(share, borrow_limit, credit);
    if (start < 256)
      return '0;
    expected = model.token_pattern(start, share, borrow_limit, credit, BURST_SLOTS);
    // recirculated passes may not outrun the walks that the new ones start
    r = 0;
    n = 0;
    for (int c = 0; c < BURST_SLOTS; c++) begin
      if (expected[c] == "R")
        r++;
      else
        n++;
      if (r - n > 3)
        return '0;
    end
    if (2 * r > BURST_SLOTS)
      return '0;
    for (int j = 0; j < 8; j++) begin
      int other;
      other = credit ^ (1 << j);
      if (model.token_pattern(idle_count(share, borrow_limit, other), share, borrow_limit, other, BURST_SLOTS) != expected)
        credit_reach[2 * j + ((credit >> j) & 1)] = 1'b1;
    end
  endfunction

  // Every slice that has a neighbour borrows from each one in turn, over three bursts per link.
  // The lender's SHARE is the credit it sends each cycle, and the settings are drawn so that the
  // bursts of a link together see each credit bit at 0 and at 1 change the slot pattern.
  task token_bursts();
    bit [15:0] reached [SLICES][2];
    int groups [4][$];
    for (int s = 0; s < SLICES; s++) begin
      reached[s][0] = '0;
      reached[s][1] = '0;
    end
    // borrowers whose lender is not itself borrowing: from the west, then from the east
    groups[0] = '{2, 3, 6, 7};
    groups[1] = '{4, 5};
    groups[2] = '{0, 1, 4, 5};
    groups[3] = '{2, 3};
    for (int round = 0; round < 3; round++) begin
      for (int g = 0; g < 4; g++) begin
        int from_east;
        int lender [SLICES];
        int share [SLICES];
        int limit [SLICES];
        int credit [SLICES];
        from_east = g / 2;

        // settle: no lending, SHARE 0, and four recirculated passes pay the count down to 0
        foreach (groups[g][i]) begin
          int b;
          b = groups[g][i];
          reg_write(b, R_SCHED, 32'h0000_0000);
          bucket_span[b] = 0;
          for (int d = 0; d < 4; d++)
            void'(push_desc(b, multi_head[b], next_bucket(b)));
        end
        wait_drain(2000, "token count paid down");

        foreach (groups[g][i]) begin
          int b;
          int best;
          b = groups[g][i];
          lender[b] = from_east ? b + 2 : b - 2;
          best = -1;
          for (int t = 0; t < 150; t++) begin
            int sh;
            int bl;
            int cr;
            int gain;
            bit [15:0] reach;
            sh = 4 + int'(urange(64));
            bl = 256 + int'(urange(768));
            cr = 8 + int'(urange(248));
            reach = credit_reach(sh, bl, cr);
            gain = $countones(reach & ~reached[b][from_east]) * 4 + $countones(reach);
            if (reach != 0 && gain > best) begin
              best = gain;
              share[b] = sh;
              limit[b] = bl;
              credit[b] = cr;
            end
          end
          if (best < 0) begin
            share[b] = 8;
            limit[b] = 744;
            credit[b] = 64;
          end
          reached[b][from_east] |= credit_reach(share[b], limit[b], credit[b]);
          reg_write(lender[b], R_SCHED, {6'h0, 10'd512, 6'h0, from_east ? 2'b01 : 2'b10, 8'(credit[b])});
          reg_write(b, R_SCHED, {6'h0, 10'(limit[b]), 6'h0, 2'b00, 8'(share[b])});
        end
        clk_cycles(600);

        foreach (groups[g][i]) begin
          int b;
          b = groups[g][i];
          model.trace[b] = "";
          model.trace_on[b] = 1;
          for (int d = 0; d < 40; d++)
            void'(push_desc(b, multi_head[b], next_bucket(b)));
        end
        wait_drain(2000, "borrowed burst");
        foreach (groups[g][i]) begin
          int b;
          int first;
          int start;
          string expected;
          string seen;
          b = groups[g][i];
          model.trace_on[b] = 0;
          start = idle_count(share[b], limit[b], credit[b]);
          expected = model.token_pattern(start, share[b], limit[b], credit[b], BURST_SLOTS);
          first = -1;
          for (int c = 0; c < model.trace[b].len() && first < 0; c++)
            if (model.trace[b][c] == "R")
              first = c;
          seen = first < 0 ? "" : model.trace[b].substr(first, first + BURST_SLOTS - 1);
          if (seen != expected)
            bench_fail($sformatf("slice %0d borrowing %0d a cycle from slice %0d (share %0d, limit %0d): passes %0s, the token rule gives %0s",
                                 b, credit[b], lender[b], share[b], limit[b], seen, expected));
        end
        foreach (groups[g][i]) begin
          reg_write(lender[groups[g][i]], R_SCHED, SCHED_RESET);
          reg_write(groups[g][i], R_SCHED, SCHED_RESET);
        end
      end
    end
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < 2; e++)
        if ((e == 0 && s >= 2) || (e == 1 && s < SLICES - 2))
          $display("lending: slice %0d credit from the %0s reached %0d of 16 bit values", s, e ? "east" : "west",
                   $countones(reached[s][e]));
  endtask

  task test_core_reset();
    logic [9:0] chain [SLICES][$];
    logic [9:0] own [SLICES];
    int busy_total;
    logic [9:0] park_x;
    logic [9:0] park_h;
    node_t old_h;
    node_t new_h;
    node_t readback;
    logic [31:0] status;
    int victim;
    int first_key [SLICES];
    int last_key [SLICES];
    int transfer;

    busy_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      chain[s].push_back(alloc_node(s));
      chain[s].push_back(alloc_node(s));
      stage(s, chain[s][0], cheap_node(chain[s][1], port_for(-1), 0));
      stage(s, chain[s][1], cheap_node(10'(urand()), port_for(s), 1));
      own[s] = chain[s][1];
    end
    park_x = alloc_node(4);
    park_h = alloc_node(4);
    stage(4, park_x, cheap_node(park_h, port_for(4), 0));
    stage(4, park_h, cheap_node(10'(urand()), port_for(4), 1));
    load_staged();

    // the third round holds intake valid high throughout, with enqueue ready toggling in every cycle
    for (int round = 0; round < 3; round++) begin
      // reset in mid traffic, with an APB access waiting in the core
      for (int s = 0; s < SLICES; s++) begin
        heads[s] = chain[s];
        traffic(s, GEN_HEADS, round == 2 ? 0 : 10, 24);
      end
      all_ready(round == 0 ? READY_RANDOM : round == 1 ? READY_ON : READY_TOGGLE, 70);
      clk_cycles(300 + int'(urange(400)));
      victim = int'(urange(SLICES));
      if (round == 0) begin
        fork
          begin
            apb_access(slice_addr(victim, R_SCHED), 0, 32'h0, 4'h0);
            if (!apb_done)
              bench_fail("access in the core at a core reset never completed");
            else if (!apb_err && (apb_rdata & slice_reg_mask(R_SCHED)) != SCHED_RESET)
              bench_fail($sformatf("access across a core reset returned %h", apb_rdata));
          end
          begin
            repeat (2 + urange(4)) @(posedge pins.pclk);
            core_reset_pulse(RESET_CLK_CYCLES);
          end
        join
      end else begin
        // top registers answer while the core is in reset, CORE_UP having fallen within
        // six clk and three pclk edges
        fork
          core_reset_pulse(RESET_CLK_CYCLES);
          begin
            repeat (5) @(posedge pins.pclk);
            top_read(R_TOP_STATUS, status);
            if (status != 32'h0)
              bench_fail($sformatf("top STATUS reads %h during a core reset", status));
            top_read(R_ID, status);
            if (status != ID_VALUE)
              bench_fail($sformatf("ID reads %h during a core reset", status));
          end
        join
      end
      if (round != 2) begin
        stop_traffic();
        all_ready(READY_ON, 100);
      end
      wait_reopen("mid-traffic reset");
      // every port stage filled to the last entry: a credit kept or lost across the reset shows
      if (round == 2) begin
        clk_cycles(100);
        all_ready(READY_OFF, 0);
        clk_cycles(100);
        stop_traffic();
        all_ready(READY_ON, 100);
      end
      for (int s = 0; s < SLICES; s++) begin
        slice_status(s, status);
        if (status[22:16] != 0 || status[1:0] != 0)
          bench_fail($sformatf("slice %0d STATUS %h after a core reset", s, status));
      end
      reg_expect_shadow(victim, R_SCHED, "SCHED after a core reset");

      // buckets busy at the reset admit new walks
      wait_drain(3000, "traffic after the reset");
      for (int s = 0; s < SLICES; s++) begin
        busy_total += model.reset_busy[s].size();
        foreach (model.reset_busy[s][i])
          if (i < 16)
            void'(push_desc(s, chain[s][0], model.reset_busy[s][i]));
      end
      wait_drain(3000, "buckets busy at the reset");
    end

    // a pending write is discarded, and an access in the first pclk cycle after rst_n fails
    park(4, 4, park_x, own[4], "parked walks before a core reset");
    void'(model.node_readback(4, park_h, old_h));
    new_h = make_node(node_next(old_h), old_h[17:10], old_h[31:18] ^ 14'h3C, 1);
    list_write_once(4, park_h, new_h);
    slice_status(4, status);
    if (!status[0])
      bench_fail("WRITE_PENDING clear while walks are parked on the node");
    core_reset_pulse(RESET_CLK_CYCLES);
    apb_access(slice_addr(int'(urange(SLICES)), R_SCHED), 0, 32'h0, 4'h0);
    if (!apb_done || !apb_err)
      bench_fail("slice access in the first pclk cycle after rst_n rose did not fail");
    ready_mode[4] = READY_ON;
    top_read(R_ID, status);
    if (status != ID_VALUE)
      bench_fail($sformatf("ID reads %h right after a core reset", status));
    wait_reopen("reset with a pending write");
    slice_status(4, status);
    if (status[0])
      bench_fail("WRITE_PENDING survived a core reset");
    list_read(4, park_h, readback);
    if (readback != old_h)
      bench_fail($sformatf("node of a write discarded by a core reset reads %h, expected %h", readback, old_h));
    model.resolve(4, park_h, readback, cycle);
    wait_drain(2000, "descriptor held across the reset");

    // lists and last flags kept: one bucket of single-copy descriptors runs at one per cycle
    for (int s = 0; s < SLICES; s++) begin
      int bucket;
      bucket = int'(urange(BUCKETS));
      first_key[s] = push_desc(s, own[s], 9'(bucket));
      for (int i = 1; i < 99; i++)
        void'(push_desc(s, own[s], 9'(bucket)));
      last_key[s] = push_desc(s, own[s], 9'(bucket));
      for (int i = 0; i < 20; i++)
        void'(push_desc(s, chance(50) ? chain[s][0] : own[s], 9'(bucket)));
    end
    wait_drain(3000, "traffic after the resets");
    for (int s = 0; s < SLICES; s++) begin
      longint spread;
      spread = model.walks[last_key[s]].taken - model.walks[first_key[s]].taken;
      if (spread != 99)
        bench_fail($sformatf("after a core reset slice %0d took 100 single-copy descriptors of one bucket in %0d cycles", s, spread + 1));
    end

    // reset with every port busy and intake valid held
    for (int s = 0; s < SLICES; s++)
      traffic(s, GEN_HEADS, 0, 0);
    clk_cycles(200 + int'(urange(200)));
    core_reset_pulse(RESET_CLK_CYCLES);
    wait_reopen("reset in full traffic");
    clk_cycles(300);
    stop_traffic();
    wait_drain(3000, "traffic after the last reset");

    // rst_n alone in each pclk cycle of a slice access, with traffic running
    reg_write(0, R_LIST_DATA, urand());
    transfer = int'((apb_end_time - apb_start_time) / PCLK_NS) + 1;
    for (int place = 0; place <= transfer; place++) begin
      int a;
      logic [31:0] written;
      a = int'(urange(SLICES));
      written = urand();
      for (int s = 0; s < SLICES; s++) begin
        heads[s].delete();
        heads[s].push_back(own[s]);
        traffic(s, GEN_HEADS, 50, 0);
      end
      clk_cycles(20);
      @(negedge pins.pclk);
      fork
        apb_access(slice_addr(a, R_LIST_DATA), 1, written, 4'hF);
        begin
          pin_step(1, place + 1, pclk_phase(), PIN_RST_LOW, 0);
          pin_step(0, 0, period_ns * real'(RESET_CLK_CYCLES), PIN_RST_HIGH, 1);
          wait_program();
        end
      join
      if (!apb_done)
        bench_fail($sformatf("access with rst_n falling in its pclk cycle %0d never completed", place));
      stop_traffic();
      wait_reopen("core reset during an access");
      reg_expect(a, R_LIST_DATA, 32'h0, 32'hFFFF_FFFF, "LIST_DATA after a core reset during its write");
      reg_write(a, R_LIST_DATA, written);
      reg_expect(a, R_LIST_DATA, written, 32'hFFFF_FFFF, "LIST_DATA written after a core reset");
      wait_drain(1000, "traffic after a core reset during an access");
    end
  endtask

  task test_apb_reset();
    logic [31:0] pattern [SLICES];
    logic [31:0] data;
    longint copies_before;

    for (int s = 0; s < SLICES; s++) begin
      build_chain(s, 2, -1);
      heads[s] = built;
    end
    load_staged();
    for (int s = 0; s < SLICES; s++) begin
      pattern[s] = urand();
      reg_write(s, R_LIST_DATA, pattern[s]);
      traffic(s, GEN_HEADS, 20, 0);
    end

    for (int place = 0; place < 12; place++) begin
      int a;
      int b;
      bit write;
      logic [31:0] written;
      a = int'(urange(SLICES));
      b = (a + 1 + int'(urange(SLICES - 1))) % SLICES;
      write = place % 3 == 2;
      written = urand();
      copies_before = model.copies;
      fork
        begin
          if (place == 11)
            clk_cycles(10);
          else if (write)
            apb_access(slice_addr(a, R_LIST_INDEX), 1, written, 4'hF);
          else
            apb_access(slice_addr(a, R_LIST_DATA), 0, 32'h0, 4'h0);
        end
        apb_reset_pulse(place % 11 + 1);
      join
      if (place != 11 && write) begin
        if (!apb_done)
          model.reg_maybe_written(a, R_LIST_INDEX, written);
        else if (!apb_err)
          model.reg_written(a, R_LIST_INDEX, written);
      end

      // the first access after presetn returns its own data
      reg_read(b, R_LIST_DATA, data);
      if (data != pattern[b])
        bench_fail($sformatf("first read after presetn returned %h, slice %0d LIST_DATA is %h", data, b, pattern[b]));
      if (model.copies == copies_before)
        bench_fail("no copy left the engine while presetn was pulsed");
      top_read(R_ID, data);
      if (data != ID_VALUE)
        bench_fail($sformatf("ID reads %h after presetn", data));
    end

    for (int s = 0; s < SLICES; s++)
      reg_expect_shadow(s, R_LIST_INDEX, "LIST_INDEX after abandoned writes");
    stop_traffic();
    wait_drain(3000, "apb reset traffic");
  endtask

  task test_both_resets();
    logic [9:0] single [SLICES];
    logic [31:0] data;
    int transfer;

    for (int s = 0; s < SLICES; s++)
      single[s] = build_single(s, s);
    load_staged();

    // length of one slice access in pclk cycles
    reg_write(0, R_LIST_DATA, urand());
    transfer = int'((apb_end_time - apb_start_time) / PCLK_NS) + 1;
    $display("both_resets: a slice access takes %0d pclk cycles", transfer);

    for (int place = 0; place <= transfer; place++) begin
      int a;
      logic [31:0] written;
      a = int'(urange(SLICES));
      written = urand();
      for (int s = 0; s < SLICES; s++)
        traffic(s, GEN_HEADS, 50, 0);
      for (int s = 0; s < SLICES; s++) begin
        heads[s].delete();
        heads[s].push_back(single[s]);
      end
      clk_cycles(20);
      @(negedge pins.pclk);
      fork
        apb_access(slice_addr(a, R_LIST_DATA), 1, written, 4'hF);
        both_reset_pulse(1, place + 1);
      join
      stop_traffic();
      wait_reopen("both resets");
      reg_expect(a, R_LIST_DATA, 32'h0, 32'hFFFF_FFFF, "LIST_DATA after both resets");
      reg_write(a, R_LIST_DATA, written);
      reg_expect(a, R_LIST_DATA, written, 32'hFFFF_FFFF, "LIST_DATA written after both resets");
      for (int s = 0; s < SLICES; s++)
        void'(push_desc(s, single[s], next_bucket(s)));
      wait_drain(1000, "traffic after both resets");
    end
  endtask

  task test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] offset;
    logic [9:0] x;
    logic [9:0] h;
    logic [9:0] single;
    logic [9:0] spare;
    node_t old_h;
    node_t new_h;
    node_t spare_value;
    node_t readback;
    longint landed;
    int s;

    // top registers
    top_read(R_ID, data);
    if (data != ID_VALUE)
      bench_fail($sformatf("ID reads %h", data));
    top_read(R_TOP_STATUS, data);
    if (!data[0])
      bench_fail("CORE_UP reads 0 with the core running");
    expect_error(top_addr(R_ID), 1, urand(), 4'hF, "write to ID");
    expect_error(top_addr(R_TOP_STATUS), 1, urand(), 4'hF, "write to top STATUS");
    expect_error(top_addr(12'h008), 0, 0, 0, "top offset 0x008");
    expect_error(top_addr(12'h100 + 12'(urange(256) * 4)), 0, 0, 0, "unmapped top offset");
    expect_error({1'b1, 3'(1 + urange(7)), 12'h000}, 0, 0, 0, "top registers with paddr[14:12] set");

    // reset values on every slice
    for (int k = 0; k < SLICES; k++) begin
      reg_expect(k, R_STATUS, 32'h0, slice_reg_mask(R_STATUS), "STATUS at reset");
      reg_expect(k, R_SCHED, SCHED_RESET, slice_reg_mask(R_SCHED), "SCHED at reset");
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int r = 2; r < 12; r++) begin
        offset = 12'(r * 4);
        if (offset == R_LIST_READ || offset == R_LIST_READ_HIGH)
          continue;
        reg_expect(k, offset, 32'h0, slice_reg_mask(offset), "reset value");
      end
    end
    s = int'(urange(SLICES));

    // every slice decodes its own registers
    for (int k = 0; k < SLICES; k++)
      reg_write(k, R_SCHED, urand());
    for (int k = 0; k < SLICES; k++)
      reg_expect_shadow(k, R_SCHED, "SCHED read back");
    for (int k = 0; k < SLICES; k++) begin
      reg_write(k, R_LIST_DATA, urand());
      reg_write(k, R_LIST_INDEX, urand());
      reg_write(k, R_LIST_DATA_HIGH, urand());
    end
    for (int k = 0; k < SLICES; k++) begin
      reg_expect_shadow(k, R_LIST_DATA, "LIST_DATA read back");
      reg_expect_shadow(k, R_LIST_INDEX, "LIST_INDEX read back");
      reg_expect_shadow(k, R_LIST_DATA_HIGH, "LIST_DATA_HIGH read back");
    end

    // error responses of every slice; a read leaves SCHED as it was
    for (int k = 0; k < SLICES; k++) begin
      expect_error(slice_addr(k, R_STATUS), 1, urand(), 4'hF, "write to STATUS");
      expect_error(slice_addr(k, R_LOOP_HEAD), 1, urand(), 4'hF, "write to LOOP_HEAD");
      expect_error(slice_addr(k, 12'h030 + 12'(urange(1012) * 4)), 0, 0, 0, "read of an unmapped offset");
      expect_error(slice_addr(k, R_SCHED), 1, urand(), 4'(1 + urange(14)), "SCHED write with partial strobes");
      reg_expect_shadow(k, R_SCHED, "SCHED after refused accesses");
      reg_expect_shadow(k, R_SCHED, "SCHED read twice");
    end
    for (int k = 0; k < SLICES; k++) begin
      reg_expect_shadow(k, R_LIST_DATA, "LIST_DATA after writes to other registers");
      reg_expect_shadow(k, R_LIST_INDEX, "LIST_INDEX after writes to other registers");
      reg_expect_shadow(k, R_LIST_DATA_HIGH, "LIST_DATA_HIGH after writes to other registers");
      reg_expect(k, R_PARITY_ERRORS, 32'h0, 32'hFFFF, "PARITY_ERRORS after writes to other registers");
      reg_expect(k, R_LOOP_ERRORS, 32'h0, 32'hFFFF, "LOOP_ERRORS after writes to other registers");
    end

    // paddr[1:0] are ignored
    value = urand();
    apb_access(slice_addr(s, R_LIST_DATA | 12'h3), 1, value, 4'hF);
    if (!apb_done || apb_err)
      bench_fail("write with paddr[1:0] set failed");
    else
      model.reg_written(s, R_LIST_DATA, value);
    apb_access(slice_addr(s, R_LIST_DATA | 12'h2), 0, 0, 0);
    if (!apb_done || apb_err || apb_rdata != value)
      bench_fail($sformatf("read with paddr[1:0] set returned %h, expected %h", apb_rdata, value));

    // write-only reads 0, read-only and unmapped fail, partial strobes fail with no effect
    reg_expect(s, R_LIST_WRITE, 32'h0, 32'hFFFF_FFFF, "read of LIST_WRITE");
    expect_error(slice_addr(s, R_STATUS), 1, urand(), 4'hF, "write to STATUS");
    expect_error(slice_addr(s, R_LIST_READ), 1, urand(), 4'hF, "write to LIST_READ");
    expect_error(slice_addr(s, R_LIST_READ_HIGH), 1, urand(), 4'hF, "write to LIST_READ_HIGH");
    expect_error(slice_addr(s, R_PARITY_NODE), 1, urand(), 4'hF, "write to PARITY_NODE");
    expect_error(slice_addr(s, R_LOOP_HEAD), 1, urand(), 4'hF, "write to LOOP_HEAD");
    reg_expect(s, R_PARITY_NODE, 32'h0, 32'h3FF, "PARITY_NODE after a refused write");
    reg_expect(s, R_LOOP_HEAD, 32'h0, 32'h3FF, "LOOP_HEAD after a refused write");
    expect_error(slice_addr(s, 12'h030), 0, 0, 0, "read of offset 0x030");
    expect_error(slice_addr(s, 12'h030), 1, urand(), 4'hF, "write of offset 0x030");
    expect_error(slice_addr(s, 12'h040 + 12'(urange(1008) * 4)), 0, 0, 0, "read of an unmapped offset");
    expect_error(slice_addr(s, 12'h040 + 12'(urange(1008) * 4)), 1, urand(), 4'hF, "write of an unmapped offset");
    expect_error(slice_addr(s, R_SCHED), 1, urand(), 4'(1 + urange(14)), "SCHED write with partial strobes");
    expect_error(slice_addr(s, R_LIST_DATA), 1, urand(), 4'h0, "LIST_DATA write with no strobes");
    expect_error(slice_addr(s, R_LIST_WRITE), 1, urand(), 4'h7, "LIST_WRITE with partial strobes");
    reg_expect_shadow(s, R_SCHED, "SCHED after refused writes");
    reg_expect_shadow(s, R_LIST_DATA, "LIST_DATA after refused writes");
    slice_status(s, data);
    if (data[0])
      bench_fail("LIST_WRITE with partial strobes posted a write");
    for (int k = 0; k < SLICES; k++)
      reg_write(k, R_SCHED, SCHED_RESET);

    bank_pairs();

    // a second LIST_WRITE while one is pending fails at once and has no effect
    s = 6;
    build_chain(s, 2, s);
    x = built[0];
    h = built[1];
    single = build_single(s, s);
    spare = build_single(s, s);
    load_staged();
    void'(model.node_readback(s, spare, spare_value));
    park(s, s, x, single, "parked walks");
    void'(model.node_readback(s, h, old_h));
    new_h = make_node(node_next(old_h), old_h[17:10], old_h[31:18] ^ 14'h155, 1);
    list_write_once(s, h, new_h);
    if (apb_err)
      bench_fail("LIST_WRITE refused with no write pending");
    require_old(s, h, old_h);
    list_write_once(s, spare, make_node(10'(urand()), port_for(s), 14'(urand()), 1));
    if (!apb_err)
      bench_fail("second LIST_WRITE while one is pending did not fail");
    else if (apb_waits > AT_ONCE_WAITS)
      bench_fail($sformatf("second LIST_WRITE failed only after %0d wait states", apb_waits));
    ready_mode[s] = READY_ON;
    wait_landed(s, POLL_LIMIT, landed);
    wait_drain(2000, "parked walks");
    list_expect(s, h, new_h, "node of the first write");
    list_expect(s, spare, spare_value, "node of the refused write");
    reg_write(s, R_SCHED, SCHED_RESET);
  endtask

  // Each slice gets a chain through an even and an odd node of every bank, at one address
  // pair that differs by slice. Walks of the chains keep recirculated passes waiting in every
  // slice while LIST_READs of the chain nodes take control slots.
  task bank_pairs();
    logic [9:0] pair [SLICES][$];
    node_t data;
    for (int k = 0; k < SLICES; k++) begin
      logic [7:0] address;
      address = 8'(urange(128) * 2);
      while (node_used[k][address] || node_used[k][address + 1] || node_used[k][256 + address] ||
             node_used[k][257 + address] || node_used[k][512 + address] || node_used[k][513 + address] ||
             node_used[k][768 + address] || node_used[k][769 + address])
        address = 8'(urange(128) * 2);
      pair[k].delete();
      for (int b = 0; b < 4; b++) begin
        pair[k].push_back({2'(b), address});
        pair[k].push_back({2'(b), address | 8'h1});
      end
      foreach (pair[k][i])
        node_used[k][pair[k][i]] = 1;
      for (int i = 0; i < 8; i++)
        stage(k, pair[k][i], cheap_node(i == 7 ? 10'(urand()) : pair[k][i + 1], port_for(-1), i == 7));
    end
    load_staged();
    for (int k = 0; k < SLICES; k++) begin
      heads[k].delete();
      heads[k].push_back(pair[k][0]);
      heads[k].push_back(pair[k][1]);
      traffic(k, GEN_HEADS, 0, 0);
    end
    clk_cycles(100);
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 2; i++) begin
        logic [9:0] n;
        int bank;
        bank = int'(urange(4));
        n = pair[k][2 * bank + i];
        void'(model.node_readback(k, n, data));
        list_expect(k, n, data, "list read among recirculated passes");
      end
    end
    stop_traffic();
    wait_drain(3000, "bank pair walks");
  endtask

  task test_stall();
    logic [9:0] x;
    logic [9:0] h;
    logic [9:0] single;
    logic [9:0] spare;
    logic [9:0] own [SLICES];
    node_t old_h;
    node_t new_h;
    node_t spare_value;
    logic [31:0] status;
    logic [31:0] data;
    longint copies_before [PORTS];
    longint landed;
    int s;

    s = int'(urange(SLICES));
    build_chain(s, 2, s);
    x = built[0];
    h = built[1];
    single = build_single(s, s);
    spare = build_single(s, s);
    for (int k = 0; k < SLICES; k++)
      if (k != s)
        own[k] = build_single(k, k);
    load_staged();
    void'(model.node_readback(s, spare, spare_value));

    // other slices keep their own ports busy throughout
    for (int k = 0; k < SLICES; k++) begin
      if (k == s)
        continue;
      heads[k].delete();
      heads[k].push_back(own[k]);
      traffic(k, GEN_HEADS, 30, 0);
    end

    park(s, s, x, single, "stalled port");
    void'(model.node_readback(s, h, old_h));
    new_h = make_node(node_next(old_h), old_h[17:10], old_h[31:18] ^ 14'h2D2, 1);
    list_write_once(s, h, new_h);
    if (apb_err)
      bench_fail("LIST_WRITE refused with no write pending");
    require_old(s, h, old_h);
    for (int p = 0; p < PORTS; p++)
      copies_before[p] = model.port_copies[p];

    list_write_once(s, spare, make_node(10'(urand()), port_for(s), 14'(urand()), 1));
    if (!apb_err)
      bench_fail("second LIST_WRITE while one is pending did not fail");
    else if (apb_waits > AT_ONCE_WAITS)
      bench_fail($sformatf("second LIST_WRITE failed only after %0d wait states", apb_waits));

    // everything else stays reachable while the write waits without bound
    for (int k = 0; k < SLICES; k++) begin
      slice_status(k, status);
      if (k == s && status[1:0] != 2'b11)
        bench_fail($sformatf("stalled slice STATUS %h, WRITE_PENDING and WRITE_HOLD expected", status));
      reg_expect_shadow(k, R_SCHED, "SCHED during a stall");
    end
    top_read(R_ID, data);
    if (data != ID_VALUE)
      bench_fail($sformatf("ID reads %h during a stall", data));
    list_expect(s, h, new_h, "pending node during a stall");
    clk_cycles(1500);
    slice_status(s, status);
    if (!status[0])
      bench_fail("write landed while walks were parked on its node");

    // the port has now been held not ready for more than 1,000 cycles, and a second write still fails at once
    list_write_once(s, spare, make_node(10'(urand()), port_for(s), 14'(urand()), 1));
    if (!apb_err)
      bench_fail("second LIST_WRITE after 1,000 cycles of a stalled port did not fail");
    else if (apb_waits > AT_ONCE_WAITS)
      bench_fail($sformatf("second LIST_WRITE after 1,000 cycles of a stalled port failed only after %0d wait states", apb_waits));
    for (int p = 0; p < PORTS; p++)
      if (p != s && model.port_copies[p] == copies_before[p])
        bench_fail($sformatf("port %0d carried no copy while port %0d was stalled", p, s));

    ready_mode[s] = READY_ON;
    wait_landed(s, POLL_LIMIT, landed);
    stop_traffic();
    wait_drain(3000, "stall");
    list_expect(s, spare, spare_value, "node of the refused write");
    void'(push_desc(s, x, next_bucket(s)));
    wait_drain(200, "walk after the stall");
    reg_write(s, R_SCHED, SCHED_RESET);
  endtask

  // run

  task finish_run();
    if (!traffic_idle())
      bench_fail($sformatf("run ended with %0d descriptors walking:%0s", model.live_count(), model.live_summary()));
    $display("FIGURE cycles %0d", cycle);
    $display("%0s: %0d descriptors, %0d copies, %0d cycles", test_name, model.taken_count, model.copies, cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", fail_count);
    $finish;
  endtask

  // run set-up, before the module starts the clocks
  function void setup();
    string period_text;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%s", period_text))
      period_text = "0.889";
    if (!$value$plusargs("fail_limit=%d", fail_limit))
      fail_limit = 12;
    rng_seed(longint'(seed) ^ longint'(test_name.len() * 7919));
    watchdog_cycles = test_name == "order" ? 400000 : 60000;
    pclk_offset_ns = 0.3 + 9.4 * real'(urange(1000)) / 1000.0;
    clk_high_ns = real'(int'(period_text.atoreal() * 500.0 - 0.5)) / 1000.0;
    clk_low_ns = period_text.atoreal() - clk_high_ns;
    period_ns = period_text.atoreal();
    start_rst_n = test_name == "both_resets";
    start_presetn = test_name == "both_resets";
  endfunction

  task run();
    $display("%0s: seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, period_ns, PCLK_NS);
    if (test_name == "both_resets") begin
      power_up_both();
    end else begin
      power_up();
    end
    case (test_name)
      "workload": test_workload();
      "uniform": test_uniform();
      "backpressure": test_backpressure();
      "list_hazard": test_list_hazard();
      "order": test_order();
      "errors": test_errors();
      "lending": test_lending();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "stall": test_stall();
      default: bench_fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  endtask

endclass

module mre_tb;

  mre_tb_pins pins ();

  mre_top dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .pclk(pins.pclk),
    .presetn(pins.presetn),
    .intake0_valid(pins.intake_valid[0]),
    .intake0_ready(pins.intake_ready[0]),
    .intake0_data(pins.intake_data[0]),
    .intake1_valid(pins.intake_valid[1]),
    .intake1_ready(pins.intake_ready[1]),
    .intake1_data(pins.intake_data[1]),
    .intake2_valid(pins.intake_valid[2]),
    .intake2_ready(pins.intake_ready[2]),
    .intake2_data(pins.intake_data[2]),
    .intake3_valid(pins.intake_valid[3]),
    .intake3_ready(pins.intake_ready[3]),
    .intake3_data(pins.intake_data[3]),
    .intake4_valid(pins.intake_valid[4]),
    .intake4_ready(pins.intake_ready[4]),
    .intake4_data(pins.intake_data[4]),
    .intake5_valid(pins.intake_valid[5]),
    .intake5_ready(pins.intake_ready[5]),
    .intake5_data(pins.intake_data[5]),
    .intake6_valid(pins.intake_valid[6]),
    .intake6_ready(pins.intake_ready[6]),
    .intake6_data(pins.intake_data[6]),
    .intake7_valid(pins.intake_valid[7]),
    .intake7_ready(pins.intake_ready[7]),
    .intake7_data(pins.intake_data[7]),
    .enq0_valid(pins.enq_valid[0]),
    .enq0_ready(pins.enq_ready[0]),
    .enq0_data(pins.enq_data[0]),
    .enq1_valid(pins.enq_valid[1]),
    .enq1_ready(pins.enq_ready[1]),
    .enq1_data(pins.enq_data[1]),
    .enq2_valid(pins.enq_valid[2]),
    .enq2_ready(pins.enq_ready[2]),
    .enq2_data(pins.enq_data[2]),
    .enq3_valid(pins.enq_valid[3]),
    .enq3_ready(pins.enq_ready[3]),
    .enq3_data(pins.enq_data[3]),
    .enq4_valid(pins.enq_valid[4]),
    .enq4_ready(pins.enq_ready[4]),
    .enq4_data(pins.enq_data[4]),
    .enq5_valid(pins.enq_valid[5]),
    .enq5_ready(pins.enq_ready[5]),
    .enq5_data(pins.enq_data[5]),
    .enq6_valid(pins.enq_valid[6]),
    .enq6_ready(pins.enq_ready[6]),
    .enq6_data(pins.enq_data[6]),
    .enq7_valid(pins.enq_valid[7]),
    .enq7_ready(pins.enq_ready[7]),
    .enq7_data(pins.enq_data[7]),
    .apb_paddr(pins.apb_paddr),
    .apb_psel(pins.apb_psel),
    .apb_penable(pins.apb_penable),
    .apb_pwrite(pins.apb_pwrite),
    .apb_pwdata(pins.apb_pwdata),
    .apb_pstrb(pins.apb_pstrb),
    .apb_prdata(pins.apb_prdata),
    .apb_pready(pins.apb_pready),
    .apb_pslverr(pins.apb_pslverr),
    .scan_enable(pins.scan_enable),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  // every dut input is driven from the processes below, and the class only reads the pins:
  // logic that depends on signals written from class code through a virtual interface is not
  // reliably re-evaluated by the simulator, so the class leaves its drive values here.
  mre_bench bench;
  real clk_low_ns;
  real clk_high_ns;
  real pclk_offset_ns;
  realtime clk_rise;
  realtime pclk_rise;

  function automatic bit near_edge(realtime rise, real period);
    realtime phase;
    phase = $realtime - rise;
    return phase < 0.03 || phase > period - 0.03;
  endfunction

  function automatic bit near_sampling_edge(pin_action_e action);
    bit core;
    bit apb;
    core = action == PIN_RST_LOW || action == PIN_RST_HIGH || action == PIN_BOTH_LOW;
    apb = action == PIN_PRESET_LOW || action == PIN_PRESET_HIGH || action == PIN_BOTH_LOW;
    return (core && near_edge(clk_rise, bench.period_ns)) || (apb && near_edge(pclk_rise, PCLK_NS));
  endfunction

  // reset programs
  // a reset edge that coincides with a clock edge is left to the synchronizer's resolution,
  // which the bench does not model, so such an instant is moved off the edge.
  task automatic run_pin_steps();
    pin_step_t step;
    forever begin
      @(negedge pins.clk);
      while (bench.pin_steps.size() > 0) begin
        step = bench.pin_steps.pop_front();
        if (step.on_pclk)
          repeat (step.edges) @(posedge pins.pclk);
        else
          repeat (step.edges) @(posedge pins.clk);
        #(step.delay_ns);
        for (int i = 0; i < 8 && near_sampling_edge(step.action); i++)
          #(0.06);
        case (step.action)
          PIN_RST_LOW: pins.rst_n = 1'b0;
          PIN_RST_HIGH: pins.rst_n = 1'b1;
          PIN_PRESET_LOW, PIN_BOTH_LOW: begin
            if (step.action == PIN_BOTH_LOW)
              pins.rst_n = 1'b0;
            pins.presetn = 1'b0;
            pins.apb_psel = 1'b0;
            pins.apb_penable = 1'b0;
          end
          PIN_PRESET_HIGH: pins.presetn = 1'b1;
          default: ;
        endcase
        bench.pin_event(step.action, step.last);
      end
    end
  endtask

  initial begin
    bench = new(pins);
    bench.setup();
    clk_low_ns = bench.clk_low_ns;
    clk_high_ns = bench.clk_high_ns;
    pclk_offset_ns = bench.pclk_offset_ns;
    clk_rise = 0.0;
    pclk_rise = 0.0;
    pins.rst_n = bench.start_rst_n;
    pins.presetn = bench.start_presetn;
    pins.intake_valid = '0;
    pins.intake_data = '0;
    pins.enq_ready = '0;
    pins.apb_paddr = '0;
    pins.apb_psel = 1'b0;
    pins.apb_penable = 1'b0;
    pins.apb_pwrite = 1'b0;
    pins.apb_pwdata = '0;
    pins.apb_pstrb = '0;
    pins.scan_enable = 1'b0;
    pins.scan_in = '0;
    pins.clk = 1'b0;
    pins.pclk = 1'b0;
    fork
      forever begin
        #(clk_low_ns);
        pins.clk = 1'b1;
        clk_rise = $realtime;
        #(clk_high_ns);
        pins.clk = 1'b0;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          pins.pclk = 1'b1;
          pclk_rise = $realtime;
          #(PCLK_NS / 2.0);
          pins.pclk = 1'b0;
          #(PCLK_NS / 2.0);
        end
      end
      run_pin_steps();
    join_none
    bench.run();
  end

  // intake and enqueue pins
  always @(posedge pins.clk) begin
    if (bench != null) begin
      bench.seen_rst_n = pins.rst_n;
      bench.seen_intake_valid = pins.intake_valid;
      bench.seen_intake_ready = pins.intake_ready;
      bench.seen_intake_data = pins.intake_data;
      bench.seen_enq_valid = pins.enq_valid;
      bench.seen_enq_ready = pins.enq_ready;
      bench.seen_enq_data = pins.enq_data;
      bench.on_edge();
      pins.intake_valid <= bench.drive_intake_valid;
      pins.intake_data <= bench.drive_intake_data;
      pins.enq_ready <= bench.drive_enq_ready;
    end
  end

  // apb pins
  always @(posedge pins.pclk) begin
    if (bench != null) begin
      bench.apb_edge(pins.apb_pready, pins.apb_pslverr, pins.apb_prdata);
      pins.apb_paddr <= bench.drive_paddr;
      pins.apb_psel <= bench.drive_psel;
      pins.apb_penable <= bench.drive_penable;
      pins.apb_pwrite <= bench.drive_pwrite;
      pins.apb_pwdata <= bench.drive_pwdata;
      pins.apb_pstrb <= bench.drive_pstrb;
    end
  end

endmodule
