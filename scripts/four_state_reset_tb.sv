`timescale 1ns/1ps

module four_state_reset_tb;
  import pfe_pkg::*;

  localparam realtime CORE_HALF_NS = 0.5555;
  localparam realtime APB_HALF_NS = 5.0;
  localparam realtime CORE_RESET_NS = 36.0;
  localparam realtime APB_RESET_NS = 40.0;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [SCAN_CHAINS:0]                scan_out;
  logic [CHANNELS-1:0]                 sch_dmd_ready;
  logic [CHANNELS-1:0]                 sch_ra_valid;
  logic [CHANNELS*LINE_ADDR_W-1:0]     sch_ra_addr;
  logic [CHANNELS*TRACKER_INDEX_W-1:0] sch_ra_tag;
  logic [PORTS-1:0]                    mesh_push_valid;
  logic [PORTS-1:0]                    mesh_push_flit;
  logic [PORTS*FLIT_W-1:0]             mesh_push_data;
  logic [PORTS*LINE_ADDR_W-1:0]        mesh_push_addr;
  logic [PORTS*CHANNEL_W-1:0]          mesh_push_channel;
  logic [PORTS*SLICE_W-1:0]            mesh_push_slice;
  logic [APB_DATA_W-1:0]               apb_prdata;
  logic                                apb_pready;
  logic                                apb_pslverr;

  pfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .sch_dmd_valid('0),
    .sch_dmd_ready(sch_dmd_ready),
    .sch_dmd_addr('0),
    .sch_dmd_write('0),
    .sch_ra_valid(sch_ra_valid),
    .sch_ra_ready('0),
    .sch_ra_addr(sch_ra_addr),
    .sch_ra_tag(sch_ra_tag),
    .sch_ret_valid('0),
    .sch_ret_tag('0),
    .sch_ret_data('0),
    .mesh_push_valid(mesh_push_valid),
    .mesh_push_flit(mesh_push_flit),
    .mesh_push_data(mesh_push_data),
    .mesh_push_addr(mesh_push_addr),
    .mesh_push_channel(mesh_push_channel),
    .mesh_push_slice(mesh_push_slice),
    .mesh_credit('0),
    .mesh_ack_valid('0),
    .mesh_ack_accept('0),
    .mesh_ack_slice('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  always #(CORE_HALF_NS) clk = ~clk;

  // pclk starts off the core edges
  initial begin
    #0.3;
    forever #(APB_HALF_NS) pclk = ~pclk;
  end

  // data and address buses are left out, since they may hold unknowns while their valid is low
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"scan_out", "sch_dmd_ready", "sch_ra_valid", "sch_ra_tag", "mesh_push_valid",
                             "mesh_push_flit", "mesh_push_channel", "mesh_push_slice", "apb_pready", "apb_pslverr"};
  logic [OUTPUTS-1:0] known;
  logic [OUTPUTS-1:0] reported = '0;

  assign known[0] = ^scan_out !== 1'bx;
  assign known[1] = ^sch_dmd_ready !== 1'bx;
  assign known[2] = ^sch_ra_valid !== 1'bx;
  assign known[3] = ^sch_ra_tag !== 1'bx;
  assign known[4] = ^mesh_push_valid !== 1'bx;
  assign known[5] = ^mesh_push_flit !== 1'bx;
  assign known[6] = ^mesh_push_channel !== 1'bx;
  assign known[7] = ^mesh_push_slice !== 1'bx;
  assign known[8] = ^apb_pready !== 1'bx;
  assign known[9] = ^apb_pslverr !== 1'bx;

  initial begin
    int failures;
    realtime core_reset_ns;
    realtime apb_reset_ns;

    core_reset_ns = CORE_RESET_NS;
    apb_reset_ns = APB_RESET_NS;
    if ($test$plusargs("skip_reset")) begin
      core_reset_ns = 0.0;
      apb_reset_ns = 0.0;
    end

    // both resets from power-up, each for its minimum length
    if (core_reset_ns > 0.0) rst_n = 1'b0;
    if (apb_reset_ns > 0.0) presetn = 1'b0;
    fork
      #(core_reset_ns) rst_n = 1'b1;
      #(apb_reset_ns) presetn = 1'b1;
    join
    $display("rst_n low for %0.3f ns, presetn low for %0.3f ns", core_reset_ns, apb_reset_ns);

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (!known[output_index] && !reported[output_index]) begin
          reported[output_index] = 1'b1;
          $display("unknown %s at %0.3f ns", names[output_index], $realtime);
        end
      end
    end

    failures = $countones(reported);
    if (failures != 0) begin
      $display("FOUR-STATE FAIL: %0d control outputs unknown within %0d clk cycles after reset", failures, CHECK_CYCLES);
    end else begin
      $display("FOUR-STATE PASS: every control output known for %0d clk cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
