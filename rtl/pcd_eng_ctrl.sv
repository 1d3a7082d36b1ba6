// Engine control

module pcd_eng_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_wait_ok,
  input  logic        ctl_wait_no,
  input  logic        ctl_close_ack,
  input  logic        ctl_release,
  output logic        ctl_fail_req,
  output logic        ctl_close_req,
  output logic        ctl_free,
  input  logic        header_valid,
  input  logic [3:0]  header_type,
  input  logic [15:0] header_tag,
  input  logic        header_end,
  output logic        header_pop,
  output logic        header_drain,
  output logic        codeword_start,
  input  logic [3:0]  hard_limit,
  input  logic [3:0]  chase_passes,
  output logic [2:0]  table_select,
  output logic [2:0]  chase_step,
  output logic        pass_start,
  output logic [1:0]  pass_mode,
  input  logic        pass_done,
  input  logic        pass_converged,
  input  logic        pass_load_error,
  output logic        fusion_start,
  input  logic        fusion_active,
  input  logic        fusion_done,
  input  logic        fusion_error,
  input  logic        zone_busy,
  output logic        send,
  output logic        send_long,
  output logic [35:0] send_header,
  input  logic        packet_done
);

  localparam logic [1:0] LOAD = 2'd0;
  localparam logic [1:0] HARD = 2'd1;
  localparam logic [1:0] CHASE = 2'd2;
  localparam logic [1:0] OUTPUT = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    START,
    RUNNING,
    CAP,
    MERGE,
    RETRY,
    WAIT,
    CLOSE,
    SEND,
    LEAVE
  } state_t;

  state_t      state;
  logic        wait_ok;
  logic        wait_no;
  logic        close_ack;
  logic        release_pulse;
  logic [15:0] tag;
  logic [3:0]  status;
  logic [3:0]  reason;
  logic [3:0]  passes;
  logic [2:0]  planes;
  logic [3:0]  step;
  logic        chasing;
  logic        loading;
  logic        merged;
  logic        plane_error;
  logic        released;
  logic        plane_header;
  logic [3:0]  passes_next;
  logic        hard_left;
  logic        chase_left;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_ok <= 1'b0;
      wait_no <= 1'b0;
      close_ack <= 1'b0;
      release_pulse <= 1'b0;
    end else begin
      wait_ok <= ctl_wait_ok;
      wait_no <= ctl_wait_no;
      close_ack <= ctl_close_ack;
      release_pulse <= ctl_release;
    end
  end

  // Accept headers
  assign plane_header = header_valid && header_type == 4'd2;
  assign codeword_start = state == IDLE && header_valid && header_type == 4'd1;
  assign fusion_start = plane_header && !loading && !fusion_active && !fusion_done && !zone_busy
                     && state != IDLE && state != SEND && state != LEAVE;
  assign header_pop = codeword_start || fusion_start || (state == IDLE && header_valid && header_type != 4'd1);
  assign header_drain = state == IDLE && header_type != 4'd1;

  assign pass_start = state == START || (state == SEND && send_long);
  assign passes_next = passes == 4'd15 ? passes : passes + 4'd1;
  assign hard_left = passes_next < hard_limit;
  assign chase_left = step + 4'd1 < chase_passes;
  assign send_header = {4'd0, reason, 1'b0, planes, passes, status, tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tag <= '0;
      status <= '0;
      reason <= '0;
      passes <= '0;
      planes <= '0;
      step <= '0;
      chasing <= 1'b0;
      loading <= 1'b0;
      merged <= 1'b0;
      plane_error <= 1'b0;
      released <= 1'b0;
      pass_mode <= LOAD;
      table_select <= '0;
      chase_step <= '0;
      send <= 1'b0;
      send_long <= 1'b0;
      ctl_fail_req <= 1'b0;
      ctl_close_req <= 1'b0;
      ctl_free <= 1'b0;
    end else begin
      send <= 1'b0;
      ctl_free <= 1'b0;

      // Count merged planes
      if (fusion_done) begin
        if (fusion_error) begin
          plane_error <= 1'b1;
        end else begin
          merged <= 1'b1;
          if (planes != 3'd7) begin
            planes <= planes + 3'd1;
          end
        end
      end
      if (release_pulse && state != IDLE) begin
        released <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (codeword_start) begin
            tag <= header_tag;
            passes <= '0;
            planes <= '0;
            step <= '0;
            chasing <= 1'b0;
            merged <= 1'b0;
            plane_error <= 1'b0;
            released <= 1'b0;
            if (header_end) begin
              status <= 4'd5;
              reason <= 4'd4;
              state <= CLOSE;
            end else begin
              loading <= 1'b1;
              pass_mode <= LOAD;
              state <= START;
            end
          end
        end

        // Take the number of reads at the start of the pass
        PREPARE: begin
          table_select <= planes == 3'd7 ? 3'd6 : planes;
          state <= START;
        end

        START: begin
          state <= RUNNING;
        end

        // Choose the next pass
        RUNNING: begin
          if (pass_done) begin
            loading <= 1'b0;
            if (!pass_load_error) begin
              passes <= passes_next;
            end
            if (pass_load_error) begin
              status <= 4'd5;
              reason <= 4'd4;
              state <= CLOSE;
            end else if (plane_error || (fusion_done && fusion_error)) begin
              status <= 4'd3;
              reason <= 4'd4;
              state <= CLOSE;
            end else if (pass_converged) begin
              status <= 4'd0;
              reason <= 4'd0;
              state <= CLOSE;
            end else if (!chasing) begin
              if (hard_left) begin
                pass_mode <= HARD;
                state <= START;
              end else begin
                ctl_fail_req <= 1'b1;
                state <= CAP;
              end
            end else if (chase_left) begin
              step <= step + 4'd1;
              chase_step <= step[2:0] == 3'd7 || step[3] ? 3'd7 : step[2:0] + 3'd1;
              pass_mode <= CHASE;
              state <= PREPARE;
            end else if (fusion_active || fusion_done || merged) begin
              state <= MERGE;
            end else if (planes < 3'd6) begin
              send <= 1'b1;
              status <= 4'd2;
              reason <= 4'd0;
              send_long <= 1'b0;
              state <= RETRY;
            end else begin
              status <= 4'd1;
              reason <= 4'd0;
              state <= CLOSE;
            end
          end
        end

        // Ask for a place under the cap
        CAP: begin
          if (wait_no) begin
            ctl_fail_req <= 1'b0;
            status <= 4'd3;
            reason <= 4'd0;
            state <= CLOSE;
          end else if (wait_ok) begin
            ctl_fail_req <= 1'b0;
            chasing <= 1'b1;
            if (fusion_active || planes != 3'd0 || fusion_done) begin
              state <= MERGE;
            end else begin
              send <= 1'b1;
              status <= 4'd2;
              reason <= 4'd0;
              send_long <= 1'b0;
              state <= RETRY;
            end
          end
        end

        // Let a merge finish before a Chase round
        MERGE: begin
          if (plane_error) begin
            status <= 4'd3;
            reason <= 4'd4;
            state <= CLOSE;
          end else if (!fusion_active && !fusion_done) begin
            step <= '0;
            chase_step <= '0;
            merged <= 1'b0;
            pass_mode <= CHASE;
            state <= PREPARE;
          end
        end

        RETRY: begin
          if (packet_done) begin
            state <= WAIT;
          end
        end

        // Wait for a retry plane or the release
        WAIT: begin
          if (plane_error) begin
            status <= 4'd3;
            reason <= 4'd4;
            state <= CLOSE;
          end else if (fusion_active || fusion_done) begin
            state <= MERGE;
          end else if (merged) begin
            state <= MERGE;
          end else if (released) begin
            send <= 1'b1;
            status <= 4'd4;
            reason <= 4'd0;
            send_long <= 1'b0;
            state <= LEAVE;
          end
        end

        // Close the tag, merging any plane that is still on its way
        CLOSE: begin
          ctl_close_req <= !fusion_active && !fusion_done && !plane_header && !fusion_start;
          if (close_ack && ctl_close_req) begin
            ctl_close_req <= 1'b0;
            send <= 1'b1;
            send_long <= status == 4'd0 || status == 4'd1;
            pass_mode <= OUTPUT;
            state <= SEND;
          end
        end

        SEND: begin
          state <= LEAVE;
        end

        default: begin
          if (packet_done) begin
            ctl_free <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
