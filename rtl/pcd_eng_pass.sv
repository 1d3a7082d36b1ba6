// Pass sequencer and read path

module pcd_eng_pass
  import pcd_gf_pkg::*;
#(
  parameter int QUEUE_WORDS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   mode,
  output logic         done,
  output logic         converged,
  output logic         load_error,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         word_end,
  input  logic         word_error,
  output logic         word_pop,
  output logic         hard_ce,
  output logic         hard_we,
  output logic [5:0]   hard_addr,
  output logic [255:0] hard_wdata,
  output logic         hard_wdata_load,
  input  logic [255:0] hard_rdata,
  output logic         load_zone_write,
  output logic [5:0]   load_zone_addr,
  output logic [255:0] load_zone_bits,
  output logic         zone_request,
  output logic [5:0]   zone_word,
  input  logic         zone_grant,
  input  logic         zone_invalidate,
  input  logic [767:0] zone_rdata,
  input  logic         zone_rvalid,
  output logic         zone_busy,
  output logic         accum_clear,
  output logic         accum_freeze,
  output logic         fanout_valid,
  output logic [255:0] fanout_data,
  output logic [5:0]   fanout_word,
  output logic [6:0]   fanout_loc_0,
  output logic [6:0]   fanout_loc_1,
  output logic         fix_valid,
  output logic [6:0]   fix_loc_0,
  output logic [6:0]   fix_loc_1,
  input  logic [255:0] fix_mask,
  output logic         accumulate,
  output logic [1:0]   row_flip_valid,
  output logic [13:0]  row_flip_position,
  output logic [13:0]  row_flip_loc,
  output logic         chase_fold,
  output logic [1:0]   chase_flip_valid,
  output logic [13:0]  chase_flip_position,
  output logic [6:0]   chase_flip_loc,
  input  logic         all_clean,
  input  logic         decoded_valid,
  input  logic [1:0]   decoded_corrected,
  input  logic [1:0]   decoded_failing,
  input  logic [13:0]  decoded_position,
  input  logic [13:0]  decoded_syndrome,
  output logic         chase_start,
  output logic         chase_row_valid,
  input  logic         chase_row_ready,
  output logic [6:0]   chase_row_index,
  output logic [127:0] chase_row_bits,
  output logic [383:0] chase_row_zone,
  output logic [6:0]   chase_row_syndrome,
  input  logic         chase_result_valid,
  input  logic [6:0]   chase_result_index,
  input  logic         chase_result_corrected,
  input  logic [127:0] chase_result_bits,
  input  logic [1:0]   chase_result_flip_count,
  input  logic [13:0]  chase_result_flip_positions,
  input  logic         chase_busy,
  input  logic         payload_go,
  input  logic         payload_credit,
  output logic         payload_take
);

  localparam logic [1:0] LOAD = 2'd0;
  localparam logic [1:0] HARD = 2'd1;
  localparam logic [1:0] CHASE = 2'd2;
  localparam logic [1:0] OUTPUT = 2'd3;

  typedef enum logic {
    RUN,
    FREEZE
  } finish_t;

  logic         running;
  logic [1:0]   pass_mode;
  finish_t      finish;
  logic [6:0]   read_word;
  logic         phase;
  logic [1:0]   fold_count;
  logic [22:0]  fold_entry [3];
  logic         fold;
  logic         issue;
  logic         free_word;
  logic [2:0]   inflight;
  logic [2:0]   queue_count;
  logic         write;
  logic         queue_ready;
  logic [255:0] queue_data;
  logic [5:0]   queue_word;
  logic         load_take;
  logic [5:0]   load_word;
  logic         load_ended;
  logic         failing_seen;
  logic         drained;
  logic         push;
  logic [255:0] corrected_word;
  logic         p0_valid;
  logic [5:0]   p0_word;
  logic         p1_valid;
  logic [5:0]   p1_word;
  logic         p2_valid;
  logic [5:0]   p2_word;
  logic [6:0]   p2_loc_0;
  logic [6:0]   p2_loc_1;
  logic         delay_valid [3];
  logic [5:0]   delay_word [3];
  logic [6:0]   delay_loc_0 [3];
  logic [6:0]   delay_loc_1 [3];
  logic [255:0] decode_word;
  logic         fanout_load;
  logic         fanout_clk;
  logic         decode_clk;

  // Issue reads of the hard-decision plane. An output read reserves an egress
  // credit for the beat that its word completes. Words 16, 32 and 48 complete
  // none, and the credit of word 0 covers the padded last beat.
  assign free_word = read_word == 7'd16 || read_word == 7'd32 || read_word == 7'd48;
  always_comb begin
    issue = 1'b0;
    if (running && finish == RUN) begin
      case (pass_mode)
        HARD: issue = !read_word[6] && !phase;
        CHASE: issue = !read_word[6] && !phase && fold_count == 2'd0
                    && {1'b0, queue_count} + {1'b0, inflight} < 4'(QUEUE_WORDS);
        OUTPUT: issue = read_word < 7'd60 && payload_go && (payload_credit || free_word);
        default: issue = 1'b0;
      endcase
    end
  end
  assign payload_take = issue && pass_mode == OUTPUT && !free_word;

  // Write back finished words between reads
  assign write = !issue && queue_ready;
  assign hard_ce = issue || write;
  assign hard_we = !issue;
  assign hard_addr = issue ? read_word[5:0] : queue_word;
  assign hard_wdata = queue_data;
  assign hard_wdata_load = queue_ready;

  // Take page read words in the load pass, in step with the reads of a hard pass
  assign load_take = running && finish == RUN && pass_mode == LOAD && !load_ended && word_valid && phase;
  assign word_pop = load_take;

  // Carry the row locators beside the read
  always_ff @(posedge clk) begin
    p0_word <= read_word[5:0];
    p1_word <= p0_word;
    fix_loc_0 <= gf_loc({p0_word, 1'b0});
    fix_loc_1 <= gf_loc({p0_word, 1'b1});
    p2_word <= p1_word;
    p2_loc_0 <= fix_loc_0;
    p2_loc_1 <= fix_loc_1;
  end

  assign fix_valid = p1_valid;

  // Apply the column fixes into the fan-out register
  assign fanout_load = p2_valid || (load_take && !word_error);

  pcd_clock_gate u_fanout_gate (
    .clk(clk),
    .enable(fanout_load),
    .test_enable(scan_en),
    .gated_clk(fanout_clk)
  );

  always_ff @(posedge fanout_clk) begin
    if (p2_valid) begin
      fanout_data <= hard_rdata ^ fix_mask;
      fanout_word <= p2_word;
      fanout_loc_0 <= p2_loc_0;
      fanout_loc_1 <= p2_loc_1;
    end else begin
      fanout_data <= word_data;
      fanout_word <= load_word;
      fanout_loc_0 <= gf_loc({load_word, 1'b0});
      fanout_loc_1 <= gf_loc({load_word, 1'b1});
    end
  end

  // Keep the word while its rows decode
  pcd_clock_gate u_decode_gate (
    .clk(clk),
    .enable(delay_valid[0]),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_word <= fanout_data;
  end

  always_ff @(posedge clk) begin
    delay_word[0] <= fanout_word;
    delay_loc_0[0] <= fanout_loc_0;
    delay_loc_1[0] <= fanout_loc_1;
    for (int stage = 1; stage < 3; stage++) begin
      delay_word[stage] <= delay_word[stage-1];
      delay_loc_0[stage] <= delay_loc_0[stage-1];
      delay_loc_1[stage] <= delay_loc_1[stage-1];
    end
  end

  // Correct the decoded rows
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [127:0] flip;
      flip = '0;
      flip[decoded_position[7*half +: 7]] = decoded_corrected[half];
      corrected_word[128*half +: 128] = decode_word[128*half +: 128] ^ flip;
    end
  end

  assign push = decoded_valid && pass_mode != OUTPUT;
  // Fold the row corrections in the cycle after the word, and Chase flips in any free cycle
  assign fold = fold_count != 2'd0 && !accumulate && !(push && decoded_corrected[0]);
  assign row_flip_valid = push ? decoded_corrected : 2'b00;
  assign row_flip_position = decoded_position;
  assign row_flip_loc = {delay_loc_1[2], delay_loc_0[2]};
  assign chase_fold = fold;
  assign chase_flip_valid = fold_entry[0][22:21];
  assign chase_flip_loc = fold_entry[0][20:14];
  assign chase_flip_position = fold_entry[0][13:0];
  assign load_zone_write = push && pass_mode == LOAD;
  assign load_zone_addr = delay_word[2];
  assign load_zone_bits = decode_word;

  pcd_eng_queue #(
    .DEPTH(QUEUE_WORDS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(corrected_word),
    .push_word(delay_word[2]),
    .push_wait(pass_mode == CHASE ? decoded_failing : 2'b00),
    .push_syndrome(decoded_syndrome),
    .count(queue_count),
    .head_ready(queue_ready),
    .head_data(queue_data),
    .head_word(queue_word),
    .pop(write),
    .zone_request(zone_request),
    .zone_word(zone_word),
    .zone_grant(zone_grant),
    .zone_invalidate(zone_invalidate),
    .zone_rdata(zone_rdata),
    .zone_rvalid(zone_rvalid),
    .zone_busy(zone_busy),
    .row_valid(chase_row_valid),
    .row_ready(chase_row_ready),
    .row_index(chase_row_index),
    .row_bits(chase_row_bits),
    .row_zone(chase_row_zone),
    .row_syndrome(chase_row_syndrome),
    .result_valid(chase_result_valid),
    .result_index(chase_result_index),
    .result_bits(chase_result_bits)
  );

  // Buffer the Chase flips until a free cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_count <= '0;
    end else begin
      fold_count <= fold_count + {1'b0, chase_result_valid && chase_result_corrected}
                  - {1'b0, fold};
    end
  end

  always_ff @(posedge clk) begin
    logic [22:0] incoming;
    logic [1:0]  valid;
    for (int flip = 0; flip < 2; flip++) begin
      valid[flip] = 2'(flip) < chase_result_flip_count;
    end
    incoming = {valid, gf_loc(chase_result_index), chase_result_flip_positions};
    for (int entry = 0; entry < 3; entry++) begin
      if (chase_result_valid && chase_result_corrected && 2'(entry) == fold_count - {1'b0, fold}) begin
        fold_entry[entry] <= incoming;
      end else if (fold && entry < 2) begin
        fold_entry[entry] <= fold_entry[entry + 1];
      end
    end
  end

  assign drained = !p0_valid && !p1_valid && !p2_valid && !fanout_valid && !delay_valid[0]
                && !delay_valid[1] && !decoded_valid && inflight == 3'd0 && queue_count == 3'd0
                && !chase_busy && !chase_row_valid && fold_count == 2'd0;

  assign converged = all_clean && !failing_seen && !load_error;
  assign chase_start = start && mode == CHASE;
  assign accum_clear = start && mode == LOAD;
  assign accum_freeze = finish == FREEZE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_mode <= LOAD;
      finish <= RUN;
      read_word <= '0;
      phase <= 1'b0;
      inflight <= '0;
      load_word <= '0;
      load_ended <= 1'b0;
      load_error <= 1'b0;
      failing_seen <= 1'b0;
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      fanout_valid <= 1'b0;
      accumulate <= 1'b0;
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      delay_valid[2] <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      phase <= !phase;
      p0_valid <= issue;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      fanout_valid <= fanout_load;
      accumulate <= fanout_load && pass_mode != OUTPUT;
      delay_valid[0] <= fanout_valid;
      delay_valid[1] <= delay_valid[0];
      delay_valid[2] <= delay_valid[1];
      inflight <= inflight + {2'd0, issue && pass_mode != OUTPUT} + {2'd0, load_take && !word_error}
                - {2'd0, push};
      if (issue) begin
        read_word <= read_word + 7'd1;
      end

      // Count the load pass words and stop at the end of the page read
      if (load_take) begin
        load_word <= load_word + 6'd1;
        if (word_end) begin
          load_ended <= 1'b1;
          load_error <= word_error;
        end
      end

      if (push && pass_mode != CHASE && |decoded_failing) begin
        failing_seen <= 1'b1;
      end
      if (chase_result_valid && !chase_result_corrected) begin
        failing_seen <= 1'b1;
      end

      if (start) begin
        running <= 1'b1;
        pass_mode <= mode;
        finish <= RUN;
        read_word <= '0;
        load_word <= '0;
        load_ended <= 1'b0;
        load_error <= 1'b0;
        failing_seen <= 1'b0;
      end else if (running) begin
        case (finish)
          RUN: begin
            if (drained && (pass_mode == LOAD ? load_ended
                            : pass_mode == OUTPUT ? read_word == 7'd60 : read_word[6])) begin
              if (load_error || pass_mode == OUTPUT) begin
                running <= 1'b0;
                done <= 1'b1;
              end else begin
                finish <= FREEZE;
              end
            end
          end
          default: begin
            running <= 1'b0;
            done <= 1'b1;
            finish <= RUN;
          end
        endcase
      end
    end
  end

endmodule
