`timescale 1ns/1ps

package mre_tb_pkg;

  localparam int SLICES = 8;
  localparam int PORTS = 8;
  localparam int NODES = 1024;
  localparam int BUCKETS = 512;
  localparam int WALK_LIMIT = 1024;
  localparam int RECIRC_DEPTH = 64;
  localparam int LATENCY_CYCLES = 9;
  localparam int LATENCY_BOUND = 12;
  localparam int RESET_CLK_CYCLES = 64;
  localparam int PRESET_PCLK_CYCLES = 4;
  // The bench keeps rst_n off the clk edges, so the synchronizer never takes the extra edge
  // to resolve that the specification allows, and the gates must close on the third edge.
  localparam int GATE_CLOSE_EDGE = 3;
  localparam int READY_EARLIEST_EDGE = 5;
  localparam int CORE_UP_PCLK = 4;
  localparam int HOLD_CYCLES = 64;
  localparam real PCLK_NS = 10.0;

  // slice registers
  localparam logic [11:0] R_STATUS = 12'h000;
  localparam logic [11:0] R_SCHED = 12'h004;
  localparam logic [11:0] R_LIST_INDEX = 12'h008;
  localparam logic [11:0] R_LIST_DATA = 12'h00C;
  localparam logic [11:0] R_LIST_DATA_HIGH = 12'h010;
  localparam logic [11:0] R_LIST_WRITE = 12'h014;
  localparam logic [11:0] R_LIST_READ = 12'h018;
  localparam logic [11:0] R_LIST_READ_HIGH = 12'h01C;
  localparam logic [11:0] R_PARITY_ERRORS = 12'h020;
  localparam logic [11:0] R_PARITY_NODE = 12'h024;
  localparam logic [11:0] R_LOOP_ERRORS = 12'h028;
  localparam logic [11:0] R_LOOP_HEAD = 12'h02C;

  // top registers
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_TOP_STATUS = 12'h004;

  localparam logic [31:0] ID_VALUE = 32'h4D52_4501;
  localparam logic [31:0] SCHED_RESET = 32'h0200_0080;

  localparam logic [31:0] STATUS_WRITE_PENDING = 32'h0000_0001;
  localparam logic [31:0] STATUS_WRITE_HOLD = 32'h0000_0002;

  typedef enum int {REG_NONE, REG_RO, REG_RW, REG_WO} reg_kind_e;

  typedef enum int {END_LAST, END_PARITY, END_LOOP} end_kind_e;

  typedef logic [33:0] node_t;

  // reset pin steps, carried out by the testbench module
  typedef enum int {PIN_RST_LOW, PIN_RST_HIGH, PIN_PRESET_LOW, PIN_PRESET_HIGH, PIN_BOTH_LOW} pin_action_e;

  typedef struct {
    bit on_pclk;
    int edges;
    real delay_ns;
    pin_action_e action;
    bit last;
  } pin_step_t;

  function automatic logic [15:0] slice_addr(int slice, logic [11:0] offset);
    return {1'b0, 3'(slice), offset};
  endfunction

  function automatic logic [15:0] top_addr(logic [11:0] offset);
    return {1'b1, 3'b000, offset};
  endfunction

  function automatic reg_kind_e slice_reg_kind(logic [11:0] offset);
    case ({offset[11:2], 2'b00})
      R_STATUS, R_LIST_READ, R_LIST_READ_HIGH, R_PARITY_NODE, R_LOOP_HEAD: return REG_RO;
      R_SCHED, R_LIST_INDEX, R_LIST_DATA, R_LIST_DATA_HIGH, R_PARITY_ERRORS, R_LOOP_ERRORS: return REG_RW;
      R_LIST_WRITE: return REG_WO;
      default: return REG_NONE;
    endcase
  endfunction

  // bits that the register map defines
  function automatic logic [31:0] slice_reg_mask(logic [11:0] offset);
    case ({offset[11:2], 2'b00})
      R_STATUS: return 32'h007F_0003;
      R_SCHED: return 32'h03FF_03FF;
      R_LIST_INDEX: return 32'h0000_03FF;
      R_LIST_DATA: return 32'hFFFF_FFFF;
      R_LIST_DATA_HIGH: return 32'h0000_0003;
      R_LIST_WRITE: return 32'hFFFF_FFFF;
      R_LIST_READ: return 32'hFFFF_FFFF;
      R_LIST_READ_HIGH: return 32'h0000_0003;
      R_PARITY_ERRORS: return 32'h0000_FFFF;
      R_PARITY_NODE: return 32'h0000_03FF;
      R_LOOP_ERRORS: return 32'h0000_FFFF;
      R_LOOP_HEAD: return 32'h0000_03FF;
      default: return 32'h0;
    endcase
  endfunction

  // node fields
  function automatic node_t make_node(logic [9:0] next, logic [7:0] port, logic [13:0] rewrite, bit last);
    node_t n;
    n[9:0] = next;
    n[17:10] = port;
    n[31:18] = rewrite;
    n[32] = last;
    n[33] = ^n[32:0];
    return n;
  endfunction

  function automatic bit parity_ok(node_t n);
    return ^n == 1'b0;
  endfunction

  function automatic logic [9:0] node_next(node_t n);
    return n[9:0];
  endfunction

  function automatic int node_queue(node_t n);
    return int'(n[17:15]);
  endfunction

  function automatic bit node_last(node_t n);
    return n[32];
  endfunction

  function automatic logic [127:0] copy_of(logic [127:0] desc, node_t n);
    logic [127:0] c;
    c = desc;
    c[26:19] = n[17:10];
    c[40:27] = n[31:18];
    return c;
  endfunction

  // the payload carries slice and sequence number, so every copy names its descriptor
  function automatic int desc_key(logic [127:0] d);
    return int'({d[127:125], d[124:105]});
  endfunction

  function automatic int key_of(int slice, int seq);
    return (slice << 20) | (seq & 32'hF_FFFF);
  endfunction

  // random numbers from the seed plusarg, independent of simulator seeding
  longint unsigned rng_state;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (rng_state == 0)
      rng_state = 64'h1;
  endfunction

  function automatic int unsigned urand();
    longint unsigned x;
    x = rng_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    rng_state = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned urange(int unsigned n);
    if (n == 0)
      return 0;
    return urand() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return urange(100) < percent;
  endfunction

  function automatic logic [127:0] urand128();
    return {urand(), urand(), urand(), urand()};
  endfunction

  // failures
  int fail_count;

  function automatic void bench_fail(string message);
    fail_count++;
    $display("BENCH FAIL: %s", message);
  endfunction

  // one version of one list node, from the write that posts it
  class mre_version;
    int slice;
    logic [9:0] node;
    node_t value;
    longint posted;
    longint landed;
    bit discarded;
  endclass

  // one descriptor and the copies it must give
  class mre_walk;
    int slice;
    int seq;
    logic [127:0] data;
    longint taken;
    logic [9:0] head;
    logic [8:0] bucket;
    logic [9:0] nodes[$];
    node_t values[$];
    end_kind_e end_kind;
    logic [9:0] end_node;
    int ptr[PORTS];
    int matched;
    bit owner;
    bit discardable;
    bit dead;
    bit done;
    bit require_on;
    logic [9:0] require_node;
    node_t require_value;
    longint first_offer;
    longint first_copy;
    longint last_copy;
  endclass

endpackage
