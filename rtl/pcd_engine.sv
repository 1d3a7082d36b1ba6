// Decode engine

module pcd_engine #(
  parameter int CHASE_POSITIONS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [26:0]  scan_in,
  output logic [26:0]  scan_out,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [127:0] in_data,
  output logic         in_credit,
  input  logic         cfg_valid,
  input  logic         cfg_last,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  output logic         egr_req,
  output logic         egr_long,
  input  logic         egr_credit,
  output logic         egr_valid,
  output logic         egr_last,
  output logic [255:0] egr_data,
  output logic         ctl_fail_req,
  input  logic         ctl_wait_ok,
  input  logic         ctl_wait_no,
  output logic         ctl_close_req,
  input  logic         ctl_close_ack,
  input  logic         ctl_release,
  output logic         ctl_free
);

  // Input
  logic         header_valid;
  logic [3:0]   header_type;
  logic [15:0]  header_tag;
  logic         header_end;
  logic         header_pop;
  logic         header_drain;
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_end;
  logic         word_error;
  logic         load_word_pop;
  logic         fusion_word_pop;
  logic [3:0]   beat_count;

  // Configuration
  logic [2:0]   table_select;
  logic [2:0]   chase_step;
  logic [47:0]  zone_table;
  logic [3:0]   scale;
  logic [5:0]   fallback;
  logic [3:0]   hard_limit;
  logic [3:0]   chase_passes;

  // Control
  logic         codeword_start;
  logic         pass_start;
  logic [1:0]   pass_mode;
  logic         pass_done;
  logic         pass_converged;
  logic         pass_load_error;
  logic         send;
  logic         send_long;
  logic [35:0]  send_header;
  logic         packet_done;

  // Memories
  logic         hard_ce;
  logic         hard_we;
  logic [5:0]   hard_addr;
  logic [255:0] hard_wdata;
  logic         hard_wdata_load;
  logic [255:0] hard_rdata;
  logic         zone_ce;
  logic         zone_we;
  logic [5:0]   zone_addr;
  logic [767:0] zone_wdata;
  logic [767:0] zone_rdata;
  logic         zone_rvalid;
  logic         load_zone_write;
  logic [5:0]   load_zone_addr;
  logic [255:0] load_zone_bits;
  logic         zone_request;
  logic [5:0]   zone_word;
  logic         zone_grant;
  logic         zone_busy;
  logic         zone_invalidate;

  // Fusion
  logic         fusion_start;
  logic         fusion_active;
  logic         fusion_done;
  logic         fusion_error;
  logic         fusion_ce;
  logic         fusion_we;
  logic [5:0]   fusion_addr;
  logic [767:0] fusion_wdata;

  // Read path and decoding
  logic         accum_clear;
  logic         accum_freeze;
  logic         fanout_valid;
  logic [255:0] fanout_data;
  logic [5:0]   fanout_word;
  logic [6:0]   fanout_loc_0;
  logic [6:0]   fanout_loc_1;
  logic         fix_valid;
  logic [6:0]   fix_loc_0;
  logic [6:0]   fix_loc_1;
  logic [255:0] fix_mask;
  logic         accumulate;
  logic [1:0]   row_flip_valid;
  logic [13:0]  row_flip_position;
  logic [13:0]  row_flip_loc;
  logic         chase_fold;
  logic [1:0]   chase_flip_valid;
  logic [13:0]  chase_flip_position;
  logic [6:0]   chase_flip_loc;
  logic [127:0] column_clean;
  logic         all_clean;
  logic         decoded_valid;
  logic [1:0]   decoded_corrected;
  logic [1:0]   decoded_failing;
  logic [13:0]  decoded_position;
  logic [13:0]  decoded_syndrome;

  // Chase
  logic         chase_start;
  logic         chase_row_valid;
  logic         chase_row_ready;
  logic [6:0]   chase_row_index;
  logic [127:0] chase_row_bits;
  logic [383:0] chase_row_zone;
  logic [6:0]   chase_row_syndrome;
  logic         chase_result_valid;
  logic [6:0]   chase_result_index;
  logic         chase_result_corrected;
  logic [127:0] chase_result_bits;
  logic [1:0]   chase_result_flip_count;
  logic [13:0]  chase_result_flip_positions;
  logic         chase_busy;

  // Egress
  logic         payload_go;
  logic         payload_credit;
  logic         payload_take;

  logic         reset_n;

  assign scan_out = '0;

  // Register the reset at the pin like every other input
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  pcd_eng_in u_in (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_error(in_error),
    .in_data(in_data),
    .in_credit(in_credit),
    .header_valid(header_valid),
    .header_type(header_type),
    .header_tag(header_tag),
    .header_end(header_end),
    .header_pop(header_pop),
    .header_drain(header_drain),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_end(word_end),
    .word_error(word_error),
    .word_pop(load_word_pop || fusion_word_pop),
    .beat_count(beat_count)
  );

  pcd_eng_cfg u_cfg (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_last(cfg_last),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .load(codeword_start),
    .table_select(table_select),
    .chase_step(chase_step),
    .zone_table(zone_table),
    .scale(scale),
    .fallback(fallback),
    .hard_limit(hard_limit),
    .chase_passes(chase_passes)
  );

  pcd_eng_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .ctl_wait_ok(ctl_wait_ok),
    .ctl_wait_no(ctl_wait_no),
    .ctl_close_ack(ctl_close_ack),
    .ctl_release(ctl_release),
    .ctl_fail_req(ctl_fail_req),
    .ctl_close_req(ctl_close_req),
    .ctl_free(ctl_free),
    .header_valid(header_valid),
    .header_type(header_type),
    .header_tag(header_tag),
    .header_end(header_end),
    .header_pop(header_pop),
    .header_drain(header_drain),
    .codeword_start(codeword_start),
    .hard_limit(hard_limit),
    .chase_passes(chase_passes),
    .table_select(table_select),
    .chase_step(chase_step),
    .pass_start(pass_start),
    .pass_mode(pass_mode),
    .pass_done(pass_done),
    .pass_converged(pass_converged),
    .pass_load_error(pass_load_error),
    .fusion_start(fusion_start),
    .fusion_active(fusion_active),
    .fusion_done(fusion_done),
    .fusion_error(fusion_error),
    .zone_busy(zone_busy),
    .send(send),
    .send_long(send_long),
    .send_header(send_header),
    .packet_done(packet_done)
  );

  // Share the zone macros between fusion, the load pass and Chase reads
  assign zone_invalidate = fusion_start || codeword_start;
  assign zone_grant = zone_request && !fusion_active && !fusion_start && !load_zone_write;

  always_comb begin
    if (fusion_active) begin
      zone_ce = fusion_ce;
      zone_we = fusion_we;
      zone_addr = fusion_addr;
      zone_wdata = fusion_wdata;
    end else if (load_zone_write) begin
      zone_ce = 1'b1;
      zone_we = 1'b1;
      zone_addr = load_zone_addr;
      zone_wdata = {512'd0, load_zone_bits};
    end else begin
      zone_ce = zone_grant;
      zone_we = 1'b0;
      zone_addr = zone_word;
      zone_wdata = fusion_wdata;
    end
  end

  pcd_plane_mem u_mem (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hard_ce(hard_ce),
    .hard_we(hard_we),
    .hard_addr(hard_addr),
    .hard_wdata(hard_wdata),
    .hard_wdata_load(hard_wdata_load),
    .hard_rdata(hard_rdata),
    .zone_ce(zone_ce),
    .zone_we(zone_we),
    .zone_addr(zone_addr),
    .zone_wdata(zone_wdata),
    .zone_wdata_load(fusion_active || load_zone_write),
    .zone_rdata(zone_rdata),
    .zone_rvalid(zone_rvalid)
  );

  pcd_fusion u_fusion (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(fusion_start),
    .beat_count(beat_count),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_end(word_end),
    .word_error(word_error),
    .word_pop(fusion_word_pop),
    .zone_ce(fusion_ce),
    .zone_we(fusion_we),
    .zone_addr(fusion_addr),
    .zone_wdata(fusion_wdata),
    .zone_rdata(zone_rdata),
    .zone_rvalid(zone_rvalid),
    .active(fusion_active),
    .done(fusion_done),
    .error(fusion_error)
  );

  pcd_eng_pass u_pass (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(pass_start),
    .mode(pass_mode),
    .done(pass_done),
    .converged(pass_converged),
    .load_error(pass_load_error),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_end(word_end),
    .word_error(word_error),
    .word_pop(load_word_pop),
    .hard_ce(hard_ce),
    .hard_we(hard_we),
    .hard_addr(hard_addr),
    .hard_wdata(hard_wdata),
    .hard_wdata_load(hard_wdata_load),
    .hard_rdata(hard_rdata),
    .load_zone_write(load_zone_write),
    .load_zone_addr(load_zone_addr),
    .load_zone_bits(load_zone_bits),
    .zone_request(zone_request),
    .zone_word(zone_word),
    .zone_grant(zone_grant),
    .zone_invalidate(zone_invalidate),
    .zone_rdata(zone_rdata),
    .zone_rvalid(zone_rvalid),
    .zone_busy(zone_busy),
    .accum_clear(accum_clear),
    .accum_freeze(accum_freeze),
    .fanout_valid(fanout_valid),
    .fanout_data(fanout_data),
    .fanout_word(fanout_word),
    .fanout_loc_0(fanout_loc_0),
    .fanout_loc_1(fanout_loc_1),
    .fix_valid(fix_valid),
    .fix_loc_0(fix_loc_0),
    .fix_loc_1(fix_loc_1),
    .fix_mask(fix_mask),
    .accumulate(accumulate),
    .row_flip_valid(row_flip_valid),
    .row_flip_position(row_flip_position),
    .row_flip_loc(row_flip_loc),
    .chase_fold(chase_fold),
    .chase_flip_valid(chase_flip_valid),
    .chase_flip_position(chase_flip_position),
    .chase_flip_loc(chase_flip_loc),
    .all_clean(all_clean),
    .decoded_valid(decoded_valid),
    .decoded_corrected(decoded_corrected),
    .decoded_failing(decoded_failing),
    .decoded_position(decoded_position),
    .decoded_syndrome(decoded_syndrome),
    .chase_start(chase_start),
    .chase_row_valid(chase_row_valid),
    .chase_row_ready(chase_row_ready),
    .chase_row_index(chase_row_index),
    .chase_row_bits(chase_row_bits),
    .chase_row_zone(chase_row_zone),
    .chase_row_syndrome(chase_row_syndrome),
    .chase_result_valid(chase_result_valid),
    .chase_result_index(chase_result_index),
    .chase_result_corrected(chase_result_corrected),
    .chase_result_bits(chase_result_bits),
    .chase_result_flip_count(chase_result_flip_count),
    .chase_result_flip_positions(chase_result_flip_positions),
    .chase_busy(chase_busy),
    .payload_go(payload_go),
    .payload_credit(payload_credit),
    .payload_take(payload_take)
  );

  pcd_row_decoder u_decoder (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(accumulate),
    .in_data(fanout_data),
    .out_valid(decoded_valid),
    .out_corrected(decoded_corrected),
    .out_failing(decoded_failing),
    .out_position(decoded_position),
    .out_syndrome(decoded_syndrome)
  );

  pcd_col_accum u_columns (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .clear(accum_clear),
    .freeze(accum_freeze),
    .word_valid(accumulate),
    .word_data(fanout_data),
    .word_loc_0(fanout_loc_0),
    .word_loc_1(fanout_loc_1),
    .fix_valid(fix_valid),
    .fix_loc_0(fix_loc_0),
    .fix_loc_1(fix_loc_1),
    .fix_mask(fix_mask),
    .row_flip_valid(row_flip_valid),
    .row_flip_position(row_flip_position),
    .row_flip_loc(row_flip_loc),
    .chase_fold(chase_fold),
    .chase_flip_valid(chase_flip_valid),
    .chase_flip_position(chase_flip_position),
    .chase_flip_loc(chase_flip_loc),
    .column_clean(column_clean),
    .all_clean(all_clean)
  );

  pcd_chase #(
    .POSITIONS(CHASE_POSITIONS)
  ) u_chase (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pass_start(chase_start),
    .zone_table(zone_table),
    .scale(scale),
    .fallback(fallback),
    .column_clean(column_clean),
    .row_valid(chase_row_valid),
    .row_ready(chase_row_ready),
    .row_index(chase_row_index),
    .row_bits(chase_row_bits),
    .row_zone(chase_row_zone),
    .row_syndrome(chase_row_syndrome),
    .result_valid(chase_result_valid),
    .result_index(chase_result_index),
    .result_corrected(chase_result_corrected),
    .result_bits(chase_result_bits),
    .result_flip_count(chase_result_flip_count),
    .result_flip_positions(chase_result_flip_positions),
    .busy(chase_busy)
  );

  pcd_egress_pack u_egress (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .egr_req(egr_req),
    .egr_long(egr_long),
    .egr_credit(egr_credit),
    .egr_valid(egr_valid),
    .egr_last(egr_last),
    .egr_data(egr_data),
    .send(send),
    .send_long(send_long),
    .send_header(send_header),
    .packet_done(packet_done),
    .payload_go(payload_go),
    .payload_credit(payload_credit),
    .payload_take(payload_take),
    .word_valid(fanout_valid && pass_mode == 2'd3),
    .word_data(fanout_data),
    .word_index(fanout_word)
  );

endmodule
