module mre_top
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   intake0_valid,
  output logic                   intake0_ready,
  input  logic [DESC_WIDTH-1:0]  intake0_data,
  input  logic                   intake1_valid,
  output logic                   intake1_ready,
  input  logic [DESC_WIDTH-1:0]  intake1_data,
  input  logic                   intake2_valid,
  output logic                   intake2_ready,
  input  logic [DESC_WIDTH-1:0]  intake2_data,
  input  logic                   intake3_valid,
  output logic                   intake3_ready,
  input  logic [DESC_WIDTH-1:0]  intake3_data,
  input  logic                   intake4_valid,
  output logic                   intake4_ready,
  input  logic [DESC_WIDTH-1:0]  intake4_data,
  input  logic                   intake5_valid,
  output logic                   intake5_ready,
  input  logic [DESC_WIDTH-1:0]  intake5_data,
  input  logic                   intake6_valid,
  output logic                   intake6_ready,
  input  logic [DESC_WIDTH-1:0]  intake6_data,
  input  logic                   intake7_valid,
  output logic                   intake7_ready,
  input  logic [DESC_WIDTH-1:0]  intake7_data,
  output logic                   enq0_valid,
  input  logic                   enq0_ready,
  output logic [DESC_WIDTH-1:0]  enq0_data,
  output logic                   enq1_valid,
  input  logic                   enq1_ready,
  output logic [DESC_WIDTH-1:0]  enq1_data,
  output logic                   enq2_valid,
  input  logic                   enq2_ready,
  output logic [DESC_WIDTH-1:0]  enq2_data,
  output logic                   enq3_valid,
  input  logic                   enq3_ready,
  output logic [DESC_WIDTH-1:0]  enq3_data,
  output logic                   enq4_valid,
  input  logic                   enq4_ready,
  output logic [DESC_WIDTH-1:0]  enq4_data,
  output logic                   enq5_valid,
  input  logic                   enq5_ready,
  output logic [DESC_WIDTH-1:0]  enq5_data,
  output logic                   enq6_valid,
  input  logic                   enq6_ready,
  output logic [DESC_WIDTH-1:0]  enq6_data,
  output logic                   enq7_valid,
  input  logic                   enq7_ready,
  output logic [DESC_WIDTH-1:0]  enq7_data,
  input  logic [15:0]             apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  output logic [31:0]             apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_enable,
  // the top's own chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  logic [SLICE_COUNT-1:0]    slice_rst_n;
  logic [SLICE_COUNT-1:0]    input_rst_n;
  logic [PORT_COUNT-1:0]     arbiter_rst_n;
  logic [PORT_COUNT-1:0]     port_rst_n;
  logic                      control_rst_n;
  logic [SLICE_COUNT-1:0]    intake_open;
  logic                      enqueue_open_request;
  logic                      core_up;

  logic [SLICE_COUNT-1:0]    intake_valid;
  logic [DESC_WIDTH-1:0]     intake_data [SLICE_COUNT];
  logic [SLICE_COUNT-1:0]    desc_in_valid;
  logic [SLICE_COUNT-1:0]    desc_in_ready;

  logic [SLICE_COUNT-1:0]    copy_out_valid;
  logic [DESC_WIDTH-1:0]     copy_out_data [SLICE_COUNT];
  logic [SLICE_COUNT-1:0]    copy_out_credit;
  logic [PORT_COUNT-1:0]     head_request [SLICE_COUNT];
  logic [PORT_COUNT-1:0]     next_request [SLICE_COUNT];
  logic [DESC_WIDTH-1:0]     head_data [SLICE_COUNT];
  logic [SLICE_COUNT-1:0]    pop;
  logic [SLICE_COUNT-1:0]    port_head_request [PORT_COUNT];
  logic [SLICE_COUNT-1:0]    port_next_request [PORT_COUNT];
  logic [SLICE_COUNT-1:0]    winner [PORT_COUNT];
  logic [SLICE_COUNT-1:0]    won;
  logic [PORT_COUNT-1:0]     port_granted;
  logic [DESC_WIDTH-1:0]     port_copy_data [PORT_COUNT];
  logic [PORT_COUNT-1:0]     port_credit;
  logic [PORT_COUNT-1:0]     enq_ready;
  logic [PORT_COUNT-1:0]     stage_valid;
  logic [DESC_WIDTH-1:0]     stage_data [PORT_COUNT];

  logic [SLICE_COUNT-1:0]    ctl_valid;
  logic [SLICE_COUNT-1:0]    ctl_write;
  logic [CTL_ADDR_WIDTH-1:0] ctl_addr [SLICE_COUNT];
  logic [CTL_DATA_WIDTH-1:0] ctl_wdata [SLICE_COUNT];
  logic [SLICE_COUNT-1:0]    ctl_done;
  logic [CTL_DATA_WIDTH-1:0] ctl_rdata [SLICE_COUNT];
  logic [SLICE_COUNT-1:0]    ctl_error;
  logic                      access_request;
  logic                      command_write;
  logic [2:0]                command_slice;
  logic [CTL_ADDR_WIDTH-1:0] command_addr;
  logic [CTL_DATA_WIDTH-1:0] command_wdata;
  logic                      core_busy;
  logic                      core_ack;
  logic [CTL_DATA_WIDTH-1:0] core_rdata;
  logic                      core_error;

  logic [CREDIT_WIDTH-1:0]   credit_w_in [SLICE_COUNT];
  logic [CREDIT_WIDTH-1:0]   credit_w_out [SLICE_COUNT];
  logic [CREDIT_WIDTH-1:0]   credit_e_in [SLICE_COUNT];
  logic [CREDIT_WIDTH-1:0]   credit_e_out [SLICE_COUNT];

  // resets
  mre_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .slice_rst_n(slice_rst_n),
    .input_rst_n(input_rst_n),
    .arbiter_rst_n(arbiter_rst_n),
    .port_rst_n(port_rst_n),
    .control_rst_n(control_rst_n),
    .intake_open(intake_open),
    .enqueue_open_request(enqueue_open_request),
    .core_up(core_up)
  );

  // intake pins
  // valid and ready are gated by the same port register, so no transfer is half taken
  // around a core reset
  assign intake_valid = {
    intake7_valid, intake6_valid, intake5_valid, intake4_valid,
    intake3_valid, intake2_valid, intake1_valid, intake0_valid
  };
  assign desc_in_valid = intake_valid & intake_open;

  assign intake_data[0] = intake0_data;
  assign intake_data[1] = intake1_data;
  assign intake_data[2] = intake2_data;
  assign intake_data[3] = intake3_data;
  assign intake_data[4] = intake4_data;
  assign intake_data[5] = intake5_data;
  assign intake_data[6] = intake6_data;
  assign intake_data[7] = intake7_data;

  assign intake0_ready = desc_in_ready[0] & intake_open[0];
  assign intake1_ready = desc_in_ready[1] & intake_open[1];
  assign intake2_ready = desc_in_ready[2] & intake_open[2];
  assign intake3_ready = desc_in_ready[3] & intake_open[3];
  assign intake4_ready = desc_in_ready[4] & intake_open[4];
  assign intake5_ready = desc_in_ready[5] & intake_open[5];
  assign intake6_ready = desc_in_ready[6] & intake_open[6];
  assign intake7_ready = desc_in_ready[7] & intake_open[7];

  // slices
  mre_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .desc_in_valid(desc_in_valid[0]),
    .desc_in_ready(desc_in_ready[0]),
    .desc_in_data(intake_data[0]),
    .copy_out_valid(copy_out_valid[0]),
    .copy_out_data(copy_out_data[0]),
    .copy_out_credit(copy_out_credit[0]),
    .ctl_valid(ctl_valid[0]),
    .ctl_write(ctl_write[0]),
    .ctl_addr(ctl_addr[0]),
    .ctl_wdata(ctl_wdata[0]),
    .ctl_done(ctl_done[0]),
    .ctl_rdata(ctl_rdata[0]),
    .ctl_error(ctl_error[0]),
    .credit_w_in(credit_w_in[0]),
    .credit_w_out(credit_w_out[0]),
    .credit_e_in(credit_e_in[0]),
    .credit_e_out(credit_e_out[0]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[0*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[0*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS])
  );

  mre_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .desc_in_valid(desc_in_valid[1]),
    .desc_in_ready(desc_in_ready[1]),
    .desc_in_data(intake_data[1]),
    .copy_out_valid(copy_out_valid[1]),
    .copy_out_data(copy_out_data[1]),
    .copy_out_credit(copy_out_credit[1]),
    .ctl_valid(ctl_valid[1]),
    .ctl_write(ctl_write[1]),
    .ctl_addr(ctl_addr[1]),
    .ctl_wdata(ctl_wdata[1]),
    .ctl_done(ctl_done[1]),
    .ctl_rdata(ctl_rdata[1]),
    .ctl_error(ctl_error[1]),
    .credit_w_in(credit_w_in[1]),
    .credit_w_out(credit_w_out[1]),
    .credit_e_in(credit_e_in[1]),
    .credit_e_out(credit_e_out[1]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[1*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[1*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS])
  );

  mre_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .desc_in_valid(desc_in_valid[2]),
    .desc_in_ready(desc_in_ready[2]),
    .desc_in_data(intake_data[2]),
    .copy_out_valid(copy_out_valid[2]),
    .copy_out_data(copy_out_data[2]),
    .copy_out_credit(copy_out_credit[2]),
    .ctl_valid(ctl_valid[2]),
    .ctl_write(ctl_write[2]),
    .ctl_addr(ctl_addr[2]),
    .ctl_wdata(ctl_wdata[2]),
    .ctl_done(ctl_done[2]),
    .ctl_rdata(ctl_rdata[2]),
    .ctl_error(ctl_error[2]),
    .credit_w_in(credit_w_in[2]),
    .credit_w_out(credit_w_out[2]),
    .credit_e_in(credit_e_in[2]),
    .credit_e_out(credit_e_out[2]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[2*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[2*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS])
  );

  mre_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .desc_in_valid(desc_in_valid[3]),
    .desc_in_ready(desc_in_ready[3]),
    .desc_in_data(intake_data[3]),
    .copy_out_valid(copy_out_valid[3]),
    .copy_out_data(copy_out_data[3]),
    .copy_out_credit(copy_out_credit[3]),
    .ctl_valid(ctl_valid[3]),
    .ctl_write(ctl_write[3]),
    .ctl_addr(ctl_addr[3]),
    .ctl_wdata(ctl_wdata[3]),
    .ctl_done(ctl_done[3]),
    .ctl_rdata(ctl_rdata[3]),
    .ctl_error(ctl_error[3]),
    .credit_w_in(credit_w_in[3]),
    .credit_w_out(credit_w_out[3]),
    .credit_e_in(credit_e_in[3]),
    .credit_e_out(credit_e_out[3]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[3*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[3*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS])
  );

  mre_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .desc_in_valid(desc_in_valid[4]),
    .desc_in_ready(desc_in_ready[4]),
    .desc_in_data(intake_data[4]),
    .copy_out_valid(copy_out_valid[4]),
    .copy_out_data(copy_out_data[4]),
    .copy_out_credit(copy_out_credit[4]),
    .ctl_valid(ctl_valid[4]),
    .ctl_write(ctl_write[4]),
    .ctl_addr(ctl_addr[4]),
    .ctl_wdata(ctl_wdata[4]),
    .ctl_done(ctl_done[4]),
    .ctl_rdata(ctl_rdata[4]),
    .ctl_error(ctl_error[4]),
    .credit_w_in(credit_w_in[4]),
    .credit_w_out(credit_w_out[4]),
    .credit_e_in(credit_e_in[4]),
    .credit_e_out(credit_e_out[4]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[4*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[4*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS])
  );

  mre_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .desc_in_valid(desc_in_valid[5]),
    .desc_in_ready(desc_in_ready[5]),
    .desc_in_data(intake_data[5]),
    .copy_out_valid(copy_out_valid[5]),
    .copy_out_data(copy_out_data[5]),
    .copy_out_credit(copy_out_credit[5]),
    .ctl_valid(ctl_valid[5]),
    .ctl_write(ctl_write[5]),
    .ctl_addr(ctl_addr[5]),
    .ctl_wdata(ctl_wdata[5]),
    .ctl_done(ctl_done[5]),
    .ctl_rdata(ctl_rdata[5]),
    .ctl_error(ctl_error[5]),
    .credit_w_in(credit_w_in[5]),
    .credit_w_out(credit_w_out[5]),
    .credit_e_in(credit_e_in[5]),
    .credit_e_out(credit_e_out[5]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[5*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[5*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS])
  );

  mre_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .desc_in_valid(desc_in_valid[6]),
    .desc_in_ready(desc_in_ready[6]),
    .desc_in_data(intake_data[6]),
    .copy_out_valid(copy_out_valid[6]),
    .copy_out_data(copy_out_data[6]),
    .copy_out_credit(copy_out_credit[6]),
    .ctl_valid(ctl_valid[6]),
    .ctl_write(ctl_write[6]),
    .ctl_addr(ctl_addr[6]),
    .ctl_wdata(ctl_wdata[6]),
    .ctl_done(ctl_done[6]),
    .ctl_rdata(ctl_rdata[6]),
    .ctl_error(ctl_error[6]),
    .credit_w_in(credit_w_in[6]),
    .credit_w_out(credit_w_out[6]),
    .credit_e_in(credit_e_in[6]),
    .credit_e_out(credit_e_out[6]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[6*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[6*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS])
  );

  mre_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .desc_in_valid(desc_in_valid[7]),
    .desc_in_ready(desc_in_ready[7]),
    .desc_in_data(intake_data[7]),
    .copy_out_valid(copy_out_valid[7]),
    .copy_out_data(copy_out_data[7]),
    .copy_out_credit(copy_out_credit[7]),
    .ctl_valid(ctl_valid[7]),
    .ctl_write(ctl_write[7]),
    .ctl_addr(ctl_addr[7]),
    .ctl_wdata(ctl_wdata[7]),
    .ctl_done(ctl_done[7]),
    .ctl_rdata(ctl_rdata[7]),
    .ctl_error(ctl_error[7]),
    .credit_w_in(credit_w_in[7]),
    .credit_w_out(credit_w_out[7]),
    .credit_e_in(credit_e_in[7]),
    .credit_e_out(credit_e_out[7]),
    .scan_enable(scan_enable),
    .scan_in(scan_in[7*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[7*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS])
  );

  // credit links between row neighbours
  for (genvar k = 0; k < SLICE_COUNT; k++) begin : g_link
    if (k < 2) begin : g_west_edge
      assign credit_w_in[k] = '0;
    end else begin : g_west
      assign credit_w_in[k] = credit_e_out[k - 2];
    end

    if (k >= SLICE_COUNT - 2) begin : g_east_edge
      assign credit_e_in[k] = '0;
    end else begin : g_east
      assign credit_e_in[k] = credit_w_out[k + 2];
    end
  end

  // crossbar input buffers
  for (genvar k = 0; k < SLICE_COUNT; k++) begin : g_input
    mre_xbar_input u_input (
      .clk(clk),
      .rst_n(input_rst_n[k]),
      .scan_enable(scan_enable),
      .copy_valid(copy_out_valid[k]),
      .copy_data(copy_out_data[k]),
      .copy_credit(copy_out_credit[k]),
      .pop(pop[k]),
      .head_request(head_request[k]),
      .next_request(next_request[k]),
      .head_data(head_data[k])
    );
  end

  // requests by port, winners back by slice
  always_comb begin
    won = '0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int k = 0; k < SLICE_COUNT; k++) begin
        port_head_request[p][k] = head_request[k][p];
        port_next_request[p][k] = next_request[k][p];
        won[k] = won[k] | winner[p][k];
      end
    end
  end

  // pop register beside the grant registers
  // It takes the same winners as the grants, so a buffer drops its head on the edge that
  // loads that head into a port register.
  for (genvar k = 0; k < SLICE_COUNT; k++) begin : g_pop
    always_ff @(posedge clk) begin
      if (!arbiter_rst_n[k])
        pop[k] <= 1'b0;
      else
        pop[k] <= won[k];
    end
  end

  // arbiters and port registers at the spine centre, port stages under the pins
  for (genvar p = 0; p < PORT_COUNT; p++) begin : g_port
    mre_arbiter u_arbiter (
      .clk(clk),
      .rst_n(arbiter_rst_n[p]),
      .head_request(port_head_request[p]),
      .next_request(port_next_request[p]),
      .popping(pop),
      .credit_return(port_credit[p]),
      .winner(winner[p])
    );

    mre_port_select u_select (
      .clk(clk),
      .rst_n(arbiter_rst_n[p]),
      .scan_enable(scan_enable),
      .winner(winner[p]),
      .head_data(head_data),
      .granted(port_granted[p]),
      .copy_data(port_copy_data[p])
    );

    mre_port_stage u_port_stage (
      .clk(clk),
      .rst_n(port_rst_n[p]),
      .scan_enable(scan_enable),
      .granted(port_granted[p]),
      .copy_data(port_copy_data[p]),
      .open_request(enqueue_open_request),
      .ready(enq_ready[p]),
      .valid(stage_valid[p]),
      .data(stage_data[p]),
      .credit(port_credit[p])
    );
  end

  // enqueue pins
  assign enq_ready = {
    enq7_ready, enq6_ready, enq5_ready, enq4_ready,
    enq3_ready, enq2_ready, enq1_ready, enq0_ready
  };
  // each port stage's valid register carries its port gate
  assign enq0_valid = stage_valid[0];
  assign enq1_valid = stage_valid[1];
  assign enq2_valid = stage_valid[2];
  assign enq3_valid = stage_valid[3];
  assign enq4_valid = stage_valid[4];
  assign enq5_valid = stage_valid[5];
  assign enq6_valid = stage_valid[6];
  assign enq7_valid = stage_valid[7];

  assign enq0_data = stage_data[0];
  assign enq1_data = stage_data[1];
  assign enq2_data = stage_data[2];
  assign enq3_data = stage_data[3];
  assign enq4_data = stage_data[4];
  assign enq5_data = stage_data[5];
  assign enq6_data = stage_data[6];
  assign enq7_data = stage_data[7];

  // register access
  mre_apb_slave u_apb_slave (
    .pclk(pclk),
    .presetn(presetn),
    .scan_enable(scan_enable),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .core_up(core_up),
    .core_busy(core_busy),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .request(access_request),
    .command_write(command_write),
    .command_slice(command_slice),
    .command_addr(command_addr),
    .command_wdata(command_wdata)
  );

  mre_ctl_master u_ctl_master (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_enable(scan_enable),
    .request(access_request),
    .command_write(command_write),
    .command_slice(command_slice),
    .command_addr(command_addr),
    .command_wdata(command_wdata),
    .busy(core_busy),
    .ack(core_ack),
    .response_rdata(core_rdata),
    .response_error(core_error),
    .ctl_valid(ctl_valid),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_done(ctl_done),
    .ctl_rdata(ctl_rdata),
    .ctl_error(ctl_error)
  );

  assign scan_out[SCAN_CHAINS-1:SLICE_COUNT*SLICE_SCAN_CHAINS] = '0;

endmodule
