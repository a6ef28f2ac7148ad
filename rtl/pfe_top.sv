module pfe_top
  import pfe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   pclk,
  input  logic                                   presetn,
  input  logic                                   scan_en,
  input  logic [SCAN_CHAINS:0]                   scan_in,
  output logic [SCAN_CHAINS:0]                   scan_out,
  input  logic [CHANNELS-1:0]                    sch_dmd_valid,
  output logic [CHANNELS-1:0]                    sch_dmd_ready,
  input  logic [CHANNELS*LINE_ADDR_W-1:0]        sch_dmd_addr,
  input  logic [CHANNELS-1:0]                    sch_dmd_write,
  output logic [CHANNELS-1:0]                    sch_ra_valid,
  input  logic [CHANNELS-1:0]                    sch_ra_ready,
  output logic [CHANNELS*LINE_ADDR_W-1:0]        sch_ra_addr,
  output logic [CHANNELS*TRACKER_INDEX_W-1:0]    sch_ra_tag,
  input  logic [CHANNELS-1:0]                    sch_ret_valid,
  input  logic [CHANNELS*TRACKER_INDEX_W-1:0]    sch_ret_tag,
  input  logic [CHANNELS*BEAT_W-1:0]             sch_ret_data,
  output logic [PORTS-1:0]                       mesh_push_valid,
  output logic [PORTS-1:0]                       mesh_push_flit,
  output logic [PORTS*FLIT_W-1:0]                mesh_push_data,
  output logic [PORTS*LINE_ADDR_W-1:0]           mesh_push_addr,
  output logic [PORTS*CHANNEL_W-1:0]             mesh_push_channel,
  output logic [PORTS*SLICE_W-1:0]               mesh_push_slice,
  input  logic [PORTS-1:0]                       mesh_credit,
  input  logic [PORTS-1:0]                       mesh_ack_valid,
  input  logic [PORTS-1:0]                       mesh_ack_accept,
  input  logic [PORTS*SLICE_W-1:0]               mesh_ack_slice,
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [APB_ADDR_W-1:0]                  apb_paddr,
  input  logic [APB_DATA_W-1:0]                  apb_pwdata,
  output logic [APB_DATA_W-1:0]                  apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr
);

  logic [CHANNELS-1:0]                            channel_reset_n;
  logic [PORTS-1:0]                               port_reset_n;
  logic [CHANNELS-1:0]                            bucket_reset_n;
  logic                                           regs_reset_n;
  logic                                           apb_reset_n;
  logic                                           core_reset_pclk_n;
  logic [CHANNELS-1:0][SCAN_CHAINS-1:0]           channel_scan_out;
  logic [CHANNELS-1:1][SCAN_CHAINS-1:0]           scan_lockup;
  logic [CHANNELS-1:0]                            req_valid;
  logic [CHANNELS-1:0][PORT_W-1:0]                req_port;
  logic [CHANNELS-1:0][SLICE_W-1:0]               req_slice;
  logic [CHANNELS-1:0]                            grant_valid;
  logic [CHANNELS-1:0]                            grant_drop;
  logic [CHANNELS-1:0]                            flit_valid;
  logic [CHANNELS-1:0][PORT_W-1:0]                flit_port;
  logic [CHANNELS-1:0]                            flit_flit;
  logic [CHANNELS-1:0][LINE_ADDR_W-1:0]           flit_addr;
  logic [CHANNELS-1:0][SLICE_W-1:0]               flit_slice;
  logic [CHANNELS-1:0][FLIT_W-1:0]                flit_data;
  logic [CHANNELS-1:0]                            bw_take;
  logic [CHANNELS-1:0]                            bw_token_ok;
  logic [CHANNELS-1:0][EVENTS-1:0]                evt_pulse;
  logic                                           cfg_enable;
  logic [CONF_W-1:0]                              cfg_threshold;
  logic [DISTANCE_W-1:0]                          cfg_distance;
  logic [TIMER_W-1:0]                             wait_timeout;
  logic [TIMER_W-1:0]                             throttle_time;
  logic [CHANNELS-1:0][TIMER_W-1:0]               bucket_period;
  logic [CHANNELS-1:0][BURST_W-1:0]               bucket_burst;
  logic [CHANNELS-1:0]                            bucket_load;
  logic [CHANNELS-1:0][PORTS-1:0][XBAR_W-1:0]     chain_in;
  logic [CHANNELS-1:0][PORTS-1:0][XBAR_W-1:0]     chain_out;
  logic [PORTS-1:0][CHANNELS-1:0]                 answer_valid;
  logic [PORTS-1:0][CHANNELS-1:0]                 answer_drop;
  logic [PORTS-1:0][SLICES_PER_PORT-1:0]          port_throttled;
  logic [PORTS-1:0][CREDIT_W-1:0]                 port_credits;
  logic [PORTS-1:0][COUNTER_W-1:0]                timeout_drops;
  logic [PORTS-1:0][COUNTER_W-1:0]                throttle_drops;
  logic [PORTS-1:0][COUNTER_W-1:0]                refusals;
  logic                                           access;
  logic                                           access_write;
  logic [APB_ADDR_W-1:0]                          access_addr;
  logic [APB_DATA_W-1:0]                          access_wdata;
  logic [APB_DATA_W-1:0]                          read_data;
  logic                                           read_error;

  // the flow stitches the scan chains
  assign scan_out = '0;

  // lockup latches between partitions
  // each hand-over holds the previous partition's scan output through the high phase of clk, so that a later
  // clock at the next partition cannot take it a cycle early
  always_latch begin
    if (!clk) begin
      scan_lockup <= channel_scan_out[CHANNELS-2:0];
    end
  end

  pfe_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .channel_reset_n(channel_reset_n),
    .port_reset_n(port_reset_n),
    .bucket_reset_n(bucket_reset_n),
    .regs_reset_n(regs_reset_n),
    .apb_reset_n(apb_reset_n),
    .core_reset_pclk_n(core_reset_pclk_n)
  );

  // partitions
  pfe_channel u_channel_0 (
    .clk(clk),
    .rst_n(channel_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS-1:0]),
    .scan_out(channel_scan_out[0]),
    .sch_dmd_valid(sch_dmd_valid[0]),
    .sch_dmd_ready(sch_dmd_ready[0]),
    .sch_dmd_addr(sch_dmd_addr[0*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_dmd_write(sch_dmd_write[0]),
    .sch_ra_valid(sch_ra_valid[0]),
    .sch_ra_ready(sch_ra_ready[0]),
    .sch_ra_addr(sch_ra_addr[0*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_ra_tag(sch_ra_tag[0*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_valid(sch_ret_valid[0]),
    .sch_ret_tag(sch_ret_tag[0*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_data(sch_ret_data[0*BEAT_W +: BEAT_W]),
    .xbar_req_valid(req_valid[0]),
    .xbar_req_port(req_port[0]),
    .xbar_req_slice(req_slice[0]),
    .xbar_grant_valid(grant_valid[0]),
    .xbar_grant_drop(grant_drop[0]),
    .xbar_flit_valid(flit_valid[0]),
    .xbar_flit_port(flit_port[0]),
    .xbar_flit_flit(flit_flit[0]),
    .xbar_flit_addr(flit_addr[0]),
    .xbar_flit_slice(flit_slice[0]),
    .xbar_flit_data(flit_data[0]),
    .bw_take(bw_take[0]),
    .bw_token_ok(bw_token_ok[0]),
    .evt_pulse(evt_pulse[0]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance)
  );

  pfe_channel u_channel_1 (
    .clk(clk),
    .rst_n(channel_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_lockup[1]),
    .scan_out(channel_scan_out[1]),
    .sch_dmd_valid(sch_dmd_valid[1]),
    .sch_dmd_ready(sch_dmd_ready[1]),
    .sch_dmd_addr(sch_dmd_addr[1*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_dmd_write(sch_dmd_write[1]),
    .sch_ra_valid(sch_ra_valid[1]),
    .sch_ra_ready(sch_ra_ready[1]),
    .sch_ra_addr(sch_ra_addr[1*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_ra_tag(sch_ra_tag[1*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_valid(sch_ret_valid[1]),
    .sch_ret_tag(sch_ret_tag[1*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_data(sch_ret_data[1*BEAT_W +: BEAT_W]),
    .xbar_req_valid(req_valid[1]),
    .xbar_req_port(req_port[1]),
    .xbar_req_slice(req_slice[1]),
    .xbar_grant_valid(grant_valid[1]),
    .xbar_grant_drop(grant_drop[1]),
    .xbar_flit_valid(flit_valid[1]),
    .xbar_flit_port(flit_port[1]),
    .xbar_flit_flit(flit_flit[1]),
    .xbar_flit_addr(flit_addr[1]),
    .xbar_flit_slice(flit_slice[1]),
    .xbar_flit_data(flit_data[1]),
    .bw_take(bw_take[1]),
    .bw_token_ok(bw_token_ok[1]),
    .evt_pulse(evt_pulse[1]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance)
  );

  pfe_channel u_channel_2 (
    .clk(clk),
    .rst_n(channel_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_lockup[2]),
    .scan_out(channel_scan_out[2]),
    .sch_dmd_valid(sch_dmd_valid[2]),
    .sch_dmd_ready(sch_dmd_ready[2]),
    .sch_dmd_addr(sch_dmd_addr[2*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_dmd_write(sch_dmd_write[2]),
    .sch_ra_valid(sch_ra_valid[2]),
    .sch_ra_ready(sch_ra_ready[2]),
    .sch_ra_addr(sch_ra_addr[2*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_ra_tag(sch_ra_tag[2*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_valid(sch_ret_valid[2]),
    .sch_ret_tag(sch_ret_tag[2*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_data(sch_ret_data[2*BEAT_W +: BEAT_W]),
    .xbar_req_valid(req_valid[2]),
    .xbar_req_port(req_port[2]),
    .xbar_req_slice(req_slice[2]),
    .xbar_grant_valid(grant_valid[2]),
    .xbar_grant_drop(grant_drop[2]),
    .xbar_flit_valid(flit_valid[2]),
    .xbar_flit_port(flit_port[2]),
    .xbar_flit_flit(flit_flit[2]),
    .xbar_flit_addr(flit_addr[2]),
    .xbar_flit_slice(flit_slice[2]),
    .xbar_flit_data(flit_data[2]),
    .bw_take(bw_take[2]),
    .bw_token_ok(bw_token_ok[2]),
    .evt_pulse(evt_pulse[2]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance)
  );

  pfe_channel u_channel_3 (
    .clk(clk),
    .rst_n(channel_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_lockup[3]),
    .scan_out(channel_scan_out[3]),
    .sch_dmd_valid(sch_dmd_valid[3]),
    .sch_dmd_ready(sch_dmd_ready[3]),
    .sch_dmd_addr(sch_dmd_addr[3*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_dmd_write(sch_dmd_write[3]),
    .sch_ra_valid(sch_ra_valid[3]),
    .sch_ra_ready(sch_ra_ready[3]),
    .sch_ra_addr(sch_ra_addr[3*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_ra_tag(sch_ra_tag[3*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_valid(sch_ret_valid[3]),
    .sch_ret_tag(sch_ret_tag[3*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_data(sch_ret_data[3*BEAT_W +: BEAT_W]),
    .xbar_req_valid(req_valid[3]),
    .xbar_req_port(req_port[3]),
    .xbar_req_slice(req_slice[3]),
    .xbar_grant_valid(grant_valid[3]),
    .xbar_grant_drop(grant_drop[3]),
    .xbar_flit_valid(flit_valid[3]),
    .xbar_flit_port(flit_port[3]),
    .xbar_flit_flit(flit_flit[3]),
    .xbar_flit_addr(flit_addr[3]),
    .xbar_flit_slice(flit_slice[3]),
    .xbar_flit_data(flit_data[3]),
    .bw_take(bw_take[3]),
    .bw_token_ok(bw_token_ok[3]),
    .evt_pulse(evt_pulse[3]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance)
  );

  pfe_channel u_channel_4 (
    .clk(clk),
    .rst_n(channel_reset_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_lockup[4]),
    .scan_out(channel_scan_out[4]),
    .sch_dmd_valid(sch_dmd_valid[4]),
    .sch_dmd_ready(sch_dmd_ready[4]),
    .sch_dmd_addr(sch_dmd_addr[4*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_dmd_write(sch_dmd_write[4]),
    .sch_ra_valid(sch_ra_valid[4]),
    .sch_ra_ready(sch_ra_ready[4]),
    .sch_ra_addr(sch_ra_addr[4*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_ra_tag(sch_ra_tag[4*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_valid(sch_ret_valid[4]),
    .sch_ret_tag(sch_ret_tag[4*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_data(sch_ret_data[4*BEAT_W +: BEAT_W]),
    .xbar_req_valid(req_valid[4]),
    .xbar_req_port(req_port[4]),
    .xbar_req_slice(req_slice[4]),
    .xbar_grant_valid(grant_valid[4]),
    .xbar_grant_drop(grant_drop[4]),
    .xbar_flit_valid(flit_valid[4]),
    .xbar_flit_port(flit_port[4]),
    .xbar_flit_flit(flit_flit[4]),
    .xbar_flit_addr(flit_addr[4]),
    .xbar_flit_slice(flit_slice[4]),
    .xbar_flit_data(flit_data[4]),
    .bw_take(bw_take[4]),
    .bw_token_ok(bw_token_ok[4]),
    .evt_pulse(evt_pulse[4]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance)
  );

  pfe_channel u_channel_5 (
    .clk(clk),
    .rst_n(channel_reset_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_lockup[5]),
    .scan_out(channel_scan_out[5]),
    .sch_dmd_valid(sch_dmd_valid[5]),
    .sch_dmd_ready(sch_dmd_ready[5]),
    .sch_dmd_addr(sch_dmd_addr[5*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_dmd_write(sch_dmd_write[5]),
    .sch_ra_valid(sch_ra_valid[5]),
    .sch_ra_ready(sch_ra_ready[5]),
    .sch_ra_addr(sch_ra_addr[5*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_ra_tag(sch_ra_tag[5*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_valid(sch_ret_valid[5]),
    .sch_ret_tag(sch_ret_tag[5*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_data(sch_ret_data[5*BEAT_W +: BEAT_W]),
    .xbar_req_valid(req_valid[5]),
    .xbar_req_port(req_port[5]),
    .xbar_req_slice(req_slice[5]),
    .xbar_grant_valid(grant_valid[5]),
    .xbar_grant_drop(grant_drop[5]),
    .xbar_flit_valid(flit_valid[5]),
    .xbar_flit_port(flit_port[5]),
    .xbar_flit_flit(flit_flit[5]),
    .xbar_flit_addr(flit_addr[5]),
    .xbar_flit_slice(flit_slice[5]),
    .xbar_flit_data(flit_data[5]),
    .bw_take(bw_take[5]),
    .bw_token_ok(bw_token_ok[5]),
    .evt_pulse(evt_pulse[5]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance)
  );

  pfe_channel u_channel_6 (
    .clk(clk),
    .rst_n(channel_reset_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_lockup[6]),
    .scan_out(channel_scan_out[6]),
    .sch_dmd_valid(sch_dmd_valid[6]),
    .sch_dmd_ready(sch_dmd_ready[6]),
    .sch_dmd_addr(sch_dmd_addr[6*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_dmd_write(sch_dmd_write[6]),
    .sch_ra_valid(sch_ra_valid[6]),
    .sch_ra_ready(sch_ra_ready[6]),
    .sch_ra_addr(sch_ra_addr[6*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_ra_tag(sch_ra_tag[6*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_valid(sch_ret_valid[6]),
    .sch_ret_tag(sch_ret_tag[6*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_data(sch_ret_data[6*BEAT_W +: BEAT_W]),
    .xbar_req_valid(req_valid[6]),
    .xbar_req_port(req_port[6]),
    .xbar_req_slice(req_slice[6]),
    .xbar_grant_valid(grant_valid[6]),
    .xbar_grant_drop(grant_drop[6]),
    .xbar_flit_valid(flit_valid[6]),
    .xbar_flit_port(flit_port[6]),
    .xbar_flit_flit(flit_flit[6]),
    .xbar_flit_addr(flit_addr[6]),
    .xbar_flit_slice(flit_slice[6]),
    .xbar_flit_data(flit_data[6]),
    .bw_take(bw_take[6]),
    .bw_token_ok(bw_token_ok[6]),
    .evt_pulse(evt_pulse[6]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance)
  );

  pfe_channel u_channel_7 (
    .clk(clk),
    .rst_n(channel_reset_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_lockup[7]),
    .scan_out(channel_scan_out[7]),
    .sch_dmd_valid(sch_dmd_valid[7]),
    .sch_dmd_ready(sch_dmd_ready[7]),
    .sch_dmd_addr(sch_dmd_addr[7*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_dmd_write(sch_dmd_write[7]),
    .sch_ra_valid(sch_ra_valid[7]),
    .sch_ra_ready(sch_ra_ready[7]),
    .sch_ra_addr(sch_ra_addr[7*LINE_ADDR_W +: LINE_ADDR_W]),
    .sch_ra_tag(sch_ra_tag[7*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_valid(sch_ret_valid[7]),
    .sch_ret_tag(sch_ret_tag[7*TRACKER_INDEX_W +: TRACKER_INDEX_W]),
    .sch_ret_data(sch_ret_data[7*BEAT_W +: BEAT_W]),
    .xbar_req_valid(req_valid[7]),
    .xbar_req_port(req_port[7]),
    .xbar_req_slice(req_slice[7]),
    .xbar_grant_valid(grant_valid[7]),
    .xbar_grant_drop(grant_drop[7]),
    .xbar_flit_valid(flit_valid[7]),
    .xbar_flit_port(flit_port[7]),
    .xbar_flit_flit(flit_flit[7]),
    .xbar_flit_addr(flit_addr[7]),
    .xbar_flit_slice(flit_slice[7]),
    .xbar_flit_data(flit_data[7]),
    .bw_take(bw_take[7]),
    .bw_token_ok(bw_token_ok[7]),
    .evt_pulse(evt_pulse[7]),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance)
  );

  // crossbar chains
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_stage
    for (genvar port = 0; port < PORTS; port++) begin : g_leg
      if (channel <= 2 * port) begin : g_west
        if (channel == 0) begin : g_first
          assign chain_in[channel][port] = '0;
        end else begin : g_next
          assign chain_in[channel][port] = chain_out[channel-1][port];
        end
      end else begin : g_east
        if (channel == CHANNELS - 1) begin : g_first
          assign chain_in[channel][port] = '0;
        end else begin : g_next
          assign chain_in[channel][port] = chain_out[channel+1][port];
        end
      end
    end

    pfe_xbar_stage u_xbar_stage (
      .clk(clk),
      .rst_n(channel_reset_n[channel]),
      .channel(CHANNEL_W'(channel)),
      .flit_valid(flit_valid[channel]),
      .flit_port(flit_port[channel]),
      .flit_flit(flit_flit[channel]),
      .flit_addr(flit_addr[channel]),
      .flit_slice(flit_slice[channel]),
      .flit_data(flit_data[channel]),
      .chain_in(chain_in[channel]),
      .chain_out(chain_out[channel])
    );
  end

  // ports
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    pfe_xbar_port u_xbar_port (
      .clk(clk),
      .rst_n(port_reset_n[port]),
      .west(chain_out[2*port][port]),
      .east(chain_out[2*port+1][port]),
      .push_valid(mesh_push_valid[port]),
      .push_flit(mesh_push_flit[port]),
      .push_data(mesh_push_data[port*FLIT_W +: FLIT_W]),
      .push_addr(mesh_push_addr[port*LINE_ADDR_W +: LINE_ADDR_W]),
      .push_channel(mesh_push_channel[port*CHANNEL_W +: CHANNEL_W]),
      .push_slice(mesh_push_slice[port*SLICE_W +: SLICE_W])
    );

    pfe_port_arbiter u_arbiter (
      .clk(clk),
      .rst_n(port_reset_n[port]),
      .scan_en(scan_en),
      .port(PORT_W'(port)),
      .req_valid(req_valid),
      .req_port(req_port),
      .req_slice(req_slice),
      .throttled(port_throttled[port]),
      .wait_timeout(wait_timeout),
      .mesh_credit(mesh_credit[port]),
      .push_valid(mesh_push_valid[port]),
      .push_flit(mesh_push_flit[port]),
      .answer_valid(answer_valid[port]),
      .answer_drop(answer_drop[port]),
      .credits(port_credits[port]),
      .timeout_drops(timeout_drops[port]),
      .throttle_drops(throttle_drops[port])
    );

    pfe_slice_throttle u_throttle (
      .clk(clk),
      .rst_n(port_reset_n[port]),
      .scan_en(scan_en),
      .mesh_ack_valid(mesh_ack_valid[port]),
      .mesh_ack_accept(mesh_ack_accept[port]),
      .mesh_ack_slice(mesh_ack_slice[port*SLICE_W +: SLICE_W]),
      .throttle_time(throttle_time),
      .throttled(port_throttled[port]),
      .refusals(refusals[port])
    );
  end

  // a partition has one request outstanding, so only one port answers it.
  // this OR is the only logic between an answer register and the partition.
  always_comb begin
    grant_valid = '0;
    grant_drop = '0;
    for (int port = 0; port < PORTS; port++) begin
      grant_valid = grant_valid | answer_valid[port];
      grant_drop = grant_drop | answer_drop[port];
    end
  end

  // bandwidth caps
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_bucket
    pfe_token_bucket u_bucket (
      .clk(clk),
      .rst_n(bucket_reset_n[channel]),
      .take(bw_take[channel]),
      .load(bucket_load[channel]),
      .period(bucket_period[channel]),
      .burst(bucket_burst[channel]),
      .token_ok(bw_token_ok[channel])
    );
  end

  // registers
  pfe_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .core_reset_pclk_n(core_reset_pclk_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(regs_reset_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .read_data(read_data),
    .read_error(read_error)
  );

  pfe_regs u_regs (
    .clk(clk),
    .rst_n(regs_reset_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .read_data(read_data),
    .read_error(read_error),
    .evt_pulse(evt_pulse),
    .port_credits(port_credits),
    .port_throttled(port_throttled),
    .timeout_drops(timeout_drops),
    .throttle_drops(throttle_drops),
    .refusals(refusals),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_distance(cfg_distance),
    .wait_timeout(wait_timeout),
    .throttle_time(throttle_time),
    .bucket_period(bucket_period),
    .bucket_burst(bucket_burst),
    .bucket_load(bucket_load)
  );

endmodule
