// Decoder top

module pcd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing0_valid,
  input  logic         ing0_last,
  input  logic [127:0] ing0_data,
  output logic         ing0_credit,
  input  logic         ing1_valid,
  input  logic         ing1_last,
  input  logic [127:0] ing1_data,
  output logic         ing1_credit,
  input  logic         ing2_valid,
  input  logic         ing2_last,
  input  logic [127:0] ing2_data,
  output logic         ing2_credit,
  input  logic         ing3_valid,
  input  logic         ing3_last,
  input  logic [127:0] ing3_data,
  output logic         ing3_credit,
  output logic         egr0_valid,
  output logic         egr0_last,
  output logic [255:0] egr0_data,
  input  logic         egr0_ready,
  output logic         egr1_valid,
  output logic         egr1_last,
  output logic [255:0] egr1_data,
  input  logic         egr1_ready,
  input  logic         scan_en,
  input  logic [252:0] scan_in,
  output logic [252:0] scan_out
);

  logic              rst_sync_n;
  logic [7:0]        engine_rst_n;
  logic              dispatch_rst_n;
  logic              ingress_xbar_rst_n;
  logic              egress_xbar_rst_n;

  logic [3:0]        pin_valid;
  logic [3:0]        pin_last;
  logic [3:0][127:0] pin_data;
  logic [3:0]        pin_credit;
  logic [3:0]        request_valid;
  logic [3:0][1:0]   request_kind;
  logic [3:0][15:0]  request_tag;
  logic [3:0][3:0]   request_reason;
  logic              decision_valid;
  logic [1:0]        decision_port;
  logic [1:0]        decision_action;
  logic [2:0]        decision_engine;
  logic [31:0]       credit_count;
  logic [7:0]        credit_return;
  logic [7:0]        slice_done;
  logic [3:0][7:0]   beat_valid;
  logic [3:0]        beat_config;
  logic [3:0]        beat_last;
  logic [3:0]        beat_error;
  logic [3:0][127:0] beat_data;
  logic [3:0][71:0]  config_data;

  logic              cfg_valid;
  logic              cfg_last;
  logic [7:0]        cfg_addr;
  logic [63:0]       cfg_data;
  logic [7:0]        in_valid;
  logic [7:0]        in_last;
  logic [7:0]        in_error;
  logic [7:0][127:0] in_data;
  logic [7:0]        in_credit;
  logic [7:0]        egr_req;
  logic [7:0]        egr_long;
  logic [7:0]        egr_credit;
  logic [7:0]        egr_valid;
  logic [7:0]        egr_last;
  logic [7:0][255:0] egr_data;
  logic [7:0]        fail_req;
  logic [7:0]        wait_ok;
  logic [7:0]        wait_no;
  logic [7:0]        close_req;
  logic [7:0]        close_ack;
  logic [7:0]        release_engine;
  logic [7:0]        engine_free;

  logic              status_req;
  logic              status_credit;
  logic              status_valid;
  logic [31:0]       status_data;
  logic [1:0]        grant_valid;
  logic [1:0]        grant_new;
  logic [1:0]        grant_long;
  logic [1:0][3:0]   grant_source;
  logic [1:0]        port_credit;
  logic [1:0]        port_done;
  logic [1:0]        left_valid;
  logic [1:0][3:0]   left_source;
  logic [1:0]        retry_valid;
  logic [1:0][3:0]   retry_source;
  logic [7:0]        retry_sent;
  logic [1:0]        write_valid;
  logic [1:0]        write_last;
  logic [1:0][255:0] write_data;
  logic [1:0]        egress_valid;
  logic [1:0]        egress_last;
  logic [1:0][255:0] egress_data;
  logic [1:0]        egress_ready;

  // Synchronise the reset
  pcd_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // Copy the reset for each engine and each spine region
  // One flop cannot reset the whole spine within a cycle, so each region takes its own copy, which can be placed
  // beside it. The copies enter reset with the synchroniser and leave it one edge later, and the ingress ports count
  // that edge.
  for (genvar engine = 0; engine < 8; engine++) begin : g_engine_reset
    pcd_reset_copy u_copy (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .rst_copy_n(engine_rst_n[engine])
    );
  end

  pcd_reset_copy u_dispatch_reset (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_copy_n(dispatch_rst_n)
  );

  pcd_reset_copy u_ingress_xbar_reset (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_copy_n(ingress_xbar_rst_n)
  );

  pcd_reset_copy u_egress_xbar_reset (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_copy_n(egress_xbar_rst_n)
  );

  // Gather the ingress pins
  assign pin_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign pin_last = {ing3_last, ing2_last, ing1_last, ing0_last};
  assign pin_data = {ing3_data, ing2_data, ing1_data, ing0_data};

  assign ing0_credit = pin_credit[0];
  assign ing1_credit = pin_credit[1];
  assign ing2_credit = pin_credit[2];
  assign ing3_credit = pin_credit[3];

  for (genvar port = 0; port < 4; port++) begin : g_ingress
    logic port_rst_n;

    pcd_reset_copy u_reset (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .rst_copy_n(port_rst_n)
    );

    pcd_ingress_port u_port (
      .clk(clk),
      .reset(!port_rst_n),
      .scan_en(scan_en),
      .pin_valid(pin_valid[port]),
      .pin_last(pin_last[port]),
      .pin_data(pin_data[port]),
      .pin_credit(pin_credit[port]),
      .request_valid(request_valid[port]),
      .request_kind(request_kind[port]),
      .request_tag(request_tag[port]),
      .request_reason(request_reason[port]),
      .decision_valid(decision_valid && decision_port == 2'(port)),
      .decision_action(decision_action),
      .decision_engine(decision_engine),
      .engine_credits(credit_count),
      .engine_credit_return(credit_return),
      .beat_valid(beat_valid[port]),
      .beat_config(beat_config[port]),
      .beat_last(beat_last[port]),
      .beat_error(beat_error[port]),
      .beat_data(beat_data[port])
    );

    assign config_data[port] = beat_data[port][71:0];
  end

  pcd_dispatch u_dispatch (
    .clk(clk),
    .reset(!dispatch_rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_kind(request_kind),
    .request_tag(request_tag),
    .request_reason(request_reason),
    .decision_valid(decision_valid),
    .decision_port(decision_port),
    .decision_action(decision_action),
    .decision_engine(decision_engine),
    .slice_done(slice_done),
    .port_config(beat_config),
    .port_last(beat_last),
    .port_data(config_data),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .fail_req(fail_req),
    .close_req(close_req),
    .engine_free(engine_free),
    .wait_ok(wait_ok),
    .wait_no(wait_no),
    .close_ack(close_ack),
    .release_engine(release_engine),
    .retry_sent(retry_sent),
    .status_req(status_req),
    .status_credit(status_credit),
    .status_valid(status_valid),
    .status_data(status_data)
  );

  pcd_ingress_xbar u_ingress_xbar (
    .clk(clk),
    .reset(!ingress_xbar_rst_n),
    .port_valid(beat_valid),
    .port_last(beat_last),
    .port_error(beat_error),
    .port_data(beat_data),
    .decision_valid(decision_valid),
    .decision_port(decision_port),
    .decision_action(decision_action),
    .decision_engine(decision_engine),
    .in_credit(in_credit),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_error(in_error),
    .in_data(in_data),
    .credit_count(credit_count),
    .credit_return(credit_return),
    .slice_done(slice_done)
  );

  // Decode engines
  pcd_engine u_engine_0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[26:0]),
    .scan_out(scan_out[26:0]),
    .in_valid(in_valid[0]),
    .in_last(in_last[0]),
    .in_error(in_error[0]),
    .in_data(in_data[0]),
    .in_credit(in_credit[0]),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req[0]),
    .egr_long(egr_long[0]),
    .egr_credit(egr_credit[0]),
    .egr_valid(egr_valid[0]),
    .egr_last(egr_last[0]),
    .egr_data(egr_data[0]),
    .ctl_fail_req(fail_req[0]),
    .ctl_wait_ok(wait_ok[0]),
    .ctl_wait_no(wait_no[0]),
    .ctl_close_req(close_req[0]),
    .ctl_close_ack(close_ack[0]),
    .ctl_release(release_engine[0]),
    .ctl_free(engine_free[0])
  );

  pcd_engine u_engine_1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[53:27]),
    .scan_out(scan_out[53:27]),
    .in_valid(in_valid[1]),
    .in_last(in_last[1]),
    .in_error(in_error[1]),
    .in_data(in_data[1]),
    .in_credit(in_credit[1]),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req[1]),
    .egr_long(egr_long[1]),
    .egr_credit(egr_credit[1]),
    .egr_valid(egr_valid[1]),
    .egr_last(egr_last[1]),
    .egr_data(egr_data[1]),
    .ctl_fail_req(fail_req[1]),
    .ctl_wait_ok(wait_ok[1]),
    .ctl_wait_no(wait_no[1]),
    .ctl_close_req(close_req[1]),
    .ctl_close_ack(close_ack[1]),
    .ctl_release(release_engine[1]),
    .ctl_free(engine_free[1])
  );

  pcd_engine u_engine_2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[80:54]),
    .scan_out(scan_out[80:54]),
    .in_valid(in_valid[2]),
    .in_last(in_last[2]),
    .in_error(in_error[2]),
    .in_data(in_data[2]),
    .in_credit(in_credit[2]),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req[2]),
    .egr_long(egr_long[2]),
    .egr_credit(egr_credit[2]),
    .egr_valid(egr_valid[2]),
    .egr_last(egr_last[2]),
    .egr_data(egr_data[2]),
    .ctl_fail_req(fail_req[2]),
    .ctl_wait_ok(wait_ok[2]),
    .ctl_wait_no(wait_no[2]),
    .ctl_close_req(close_req[2]),
    .ctl_close_ack(close_ack[2]),
    .ctl_release(release_engine[2]),
    .ctl_free(engine_free[2])
  );

  pcd_engine u_engine_3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[107:81]),
    .scan_out(scan_out[107:81]),
    .in_valid(in_valid[3]),
    .in_last(in_last[3]),
    .in_error(in_error[3]),
    .in_data(in_data[3]),
    .in_credit(in_credit[3]),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req[3]),
    .egr_long(egr_long[3]),
    .egr_credit(egr_credit[3]),
    .egr_valid(egr_valid[3]),
    .egr_last(egr_last[3]),
    .egr_data(egr_data[3]),
    .ctl_fail_req(fail_req[3]),
    .ctl_wait_ok(wait_ok[3]),
    .ctl_wait_no(wait_no[3]),
    .ctl_close_req(close_req[3]),
    .ctl_close_ack(close_ack[3]),
    .ctl_release(release_engine[3]),
    .ctl_free(engine_free[3])
  );

  pcd_engine u_engine_4 (
    .clk(clk),
    .rst_n(engine_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[134:108]),
    .scan_out(scan_out[134:108]),
    .in_valid(in_valid[4]),
    .in_last(in_last[4]),
    .in_error(in_error[4]),
    .in_data(in_data[4]),
    .in_credit(in_credit[4]),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req[4]),
    .egr_long(egr_long[4]),
    .egr_credit(egr_credit[4]),
    .egr_valid(egr_valid[4]),
    .egr_last(egr_last[4]),
    .egr_data(egr_data[4]),
    .ctl_fail_req(fail_req[4]),
    .ctl_wait_ok(wait_ok[4]),
    .ctl_wait_no(wait_no[4]),
    .ctl_close_req(close_req[4]),
    .ctl_close_ack(close_ack[4]),
    .ctl_release(release_engine[4]),
    .ctl_free(engine_free[4])
  );

  pcd_engine u_engine_5 (
    .clk(clk),
    .rst_n(engine_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[161:135]),
    .scan_out(scan_out[161:135]),
    .in_valid(in_valid[5]),
    .in_last(in_last[5]),
    .in_error(in_error[5]),
    .in_data(in_data[5]),
    .in_credit(in_credit[5]),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req[5]),
    .egr_long(egr_long[5]),
    .egr_credit(egr_credit[5]),
    .egr_valid(egr_valid[5]),
    .egr_last(egr_last[5]),
    .egr_data(egr_data[5]),
    .ctl_fail_req(fail_req[5]),
    .ctl_wait_ok(wait_ok[5]),
    .ctl_wait_no(wait_no[5]),
    .ctl_close_req(close_req[5]),
    .ctl_close_ack(close_ack[5]),
    .ctl_release(release_engine[5]),
    .ctl_free(engine_free[5])
  );

  pcd_engine u_engine_6 (
    .clk(clk),
    .rst_n(engine_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[188:162]),
    .scan_out(scan_out[188:162]),
    .in_valid(in_valid[6]),
    .in_last(in_last[6]),
    .in_error(in_error[6]),
    .in_data(in_data[6]),
    .in_credit(in_credit[6]),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req[6]),
    .egr_long(egr_long[6]),
    .egr_credit(egr_credit[6]),
    .egr_valid(egr_valid[6]),
    .egr_last(egr_last[6]),
    .egr_data(egr_data[6]),
    .ctl_fail_req(fail_req[6]),
    .ctl_wait_ok(wait_ok[6]),
    .ctl_wait_no(wait_no[6]),
    .ctl_close_req(close_req[6]),
    .ctl_close_ack(close_ack[6]),
    .ctl_release(release_engine[6]),
    .ctl_free(engine_free[6])
  );

  pcd_engine u_engine_7 (
    .clk(clk),
    .rst_n(engine_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[215:189]),
    .scan_out(scan_out[215:189]),
    .in_valid(in_valid[7]),
    .in_last(in_last[7]),
    .in_error(in_error[7]),
    .in_data(in_data[7]),
    .in_credit(in_credit[7]),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .egr_req(egr_req[7]),
    .egr_long(egr_long[7]),
    .egr_credit(egr_credit[7]),
    .egr_valid(egr_valid[7]),
    .egr_last(egr_last[7]),
    .egr_data(egr_data[7]),
    .ctl_fail_req(fail_req[7]),
    .ctl_wait_ok(wait_ok[7]),
    .ctl_wait_no(wait_no[7]),
    .ctl_close_req(close_req[7]),
    .ctl_close_ack(close_ack[7]),
    .ctl_release(release_engine[7]),
    .ctl_free(engine_free[7])
  );

  // Tie off the spine's chains until scan insertion
  assign scan_out[252:216] = '0;

  pcd_egress_xbar u_egress_xbar (
    .clk(clk),
    .reset(!egress_xbar_rst_n),
    .scan_en(scan_en),
    .egr_req(egr_req),
    .egr_long(egr_long),
    .egr_credit(egr_credit),
    .egr_valid(egr_valid),
    .egr_last(egr_last),
    .egr_data(egr_data),
    .status_req(status_req),
    .status_credit(status_credit),
    .status_valid(status_valid),
    .status_data(status_data),
    .grant_valid(grant_valid),
    .grant_new(grant_new),
    .grant_long(grant_long),
    .grant_source(grant_source),
    .port_credit(port_credit),
    .port_done(port_done),
    .left_valid(left_valid),
    .left_source(left_source),
    .write_valid(write_valid),
    .write_last(write_last),
    .write_data(write_data)
  );

  // Retry requests that left either port start the engine's wait timer
  always_comb begin
    retry_sent = '0;
    for (int port = 0; port < 2; port++) begin
      if (retry_valid[port] && !retry_source[port][3]) begin
        retry_sent[retry_source[port][2:0]] = 1'b1;
      end
    end
  end

  assign egress_ready = {egr1_ready, egr0_ready};

  // Reset each port's buffer in the spine and its output stage at the north pins apart
  for (genvar port = 0; port < 2; port++) begin : g_egress
    logic buffer_rst_n;
    logic stage_rst_n;

    pcd_reset_copy u_buffer_reset (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .rst_copy_n(buffer_rst_n)
    );

    pcd_reset_copy u_stage_reset (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .rst_copy_n(stage_rst_n)
    );

    pcd_egress_port u_port (
      .clk(clk),
      .reset(!buffer_rst_n),
      .stage_reset(!stage_rst_n),
      .scan_en(scan_en),
      .grant_valid(grant_valid[port]),
      .grant_new(grant_new[port]),
      .grant_long(grant_long[port]),
      .grant_source(grant_source[port]),
      .credit(port_credit[port]),
      .write_valid(write_valid[port]),
      .write_last(write_last[port]),
      .write_data(write_data[port]),
      .done(port_done[port]),
      .left_valid(left_valid[port]),
      .left_source(left_source[port]),
      .retry_sent(retry_valid[port]),
      .retry_source(retry_source[port]),
      .pin_valid(egress_valid[port]),
      .pin_last(egress_last[port]),
      .pin_data(egress_data[port]),
      .pin_ready(egress_ready[port])
    );
  end

  assign egr0_valid = egress_valid[0];
  assign egr0_last = egress_last[0];
  assign egr0_data = egress_data[0];
  assign egr1_valid = egress_valid[1];
  assign egr1_last = egress_last[1];
  assign egr1_data = egress_data[1];

endmodule
