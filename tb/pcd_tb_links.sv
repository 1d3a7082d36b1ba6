// Link-partner models

package pcd_tb_links;

  timeunit 1ns;
  timeprecision 1ps;

  import pcd_tb_pkg::*;

  // Edge after reset from which a controller counts credits
  localparam int COUNT_FROM_EDGE = 8;
  localparam int INGRESS_CREDITS = 8;

  // Channel controller on one ingress port
  class channel_model;
    int port;
    scoreboard board;
    int credits;
    int entries[$];
    int position;
    bit gate_open;
    int delay_left;
    int gap_left;
    int beat_index;
    bit packet_open;
    longint beats_sent;
    longint packets_sent;

    function new(int port_number, scoreboard board_handle);
      port = port_number;
      board = board_handle;
      beats_sent = 0;
      packets_sent = 0;
      set_phase(0);
    endfunction

    // Take the packets of a phase and drop whatever is open
    function void set_phase(int phase);
      entries.delete();
      for (int index = 0; index < SCRIPT_DEPTH; index++) begin
        logic [511:0] entry = script_entry[index];
        if (field(entry, 0) == 0) begin
          break;
        end
        if (field(entry, 0) == ENTRY_PACKET && field(entry, 1) == port && field(entry, 2) == phase) begin
          entries.push_back(index);
        end
      end
      credits = 0;
      position = 0;
      gate_open = 0;
      delay_left = 0;
      gap_left = 0;
      beat_index = 0;
      packet_open = 0;
    endfunction

    function bit finished();
      return position >= entries.size();
    endfunction

    // Count a credit, then choose the beat of the next cycle
    function void step(bit in_reset, int edge_number, bit credit, output bit valid, output bit last,
                       output logic [127:0] data);
      logic [511:0] entry;
      valid = 0;
      last = 0;
      data = '0;

      // Clear credits in reset
      if (in_reset) begin
        credits = 0;
        return;
      end

      // Count credits
      if (credit && edge_number >= COUNT_FROM_EDGE) begin
        credits++;
        if (credits > INGRESS_CREDITS) begin
          board.fail($sformatf("ingress %0d returned more than %0d credits", port, INGRESS_CREDITS));
          credits = INGRESS_CREDITS;
        end
      end
      if (finished()) begin
        return;
      end

      // Wait for the gate and the delay
      entry = script_entry[entries[position]];
      if (!gate_open) begin
        if (!board.gate_passed(entry)) begin
          return;
        end
        gate_open = 1;
        delay_left = field(entry, 10);
      end
      if (delay_left > 0) begin
        delay_left--;
        return;
      end
      if (gap_left > 0) begin
        gap_left--;
        return;
      end

      // Send a beat against a credit
      if (credits == 0) begin
        return;
      end
      credits--;
      valid = 1;
      data = ingress_beat[field(entry, 3) + beat_index];
      beat_index++;
      last = (beat_index == field(entry, 4));
      board.note_sent(entries[position], beat_index == 1, last);
      beats_sent++;
      packet_open = !last;
      gap_left = field(entry, 5);
      if (last) begin
        packets_sent++;
        position++;
        gate_open = 0;
        gap_left = 0;
        beat_index = 0;
      end
    endfunction
  endclass

  // Ready modes of a buffer manager
  localparam int READY_INDEPENDENT = 0;
  localparam int READY_BURSTY = 1;
  localparam int READY_EPOCHS = 2;
  localparam int READY_HOLD_LOW = 3;

  localparam longint EPOCH_CYCLES = 500;

  // Buffer manager on one egress port
  class buffer_model;
    int port;
    scoreboard board;
    bit ready;
    int mode;
    int high_permille;
    int rise_permille;
    longint hold_low_until;
    bit check_back_to_back;
    bit packet_open;
    int entry;
    int position;
    bit ready_throughout;
    int packet_tag;
    longint header_cycle;
    bit waiting;
    logic [255:0] waiting_data;
    bit waiting_last;
    int unsigned random_state;
    longint beats_taken;

    function new(int port_number, scoreboard board_handle, int unsigned seed);
      port = port_number;
      board = board_handle;
      ready = 0;
      mode = READY_INDEPENDENT;
      high_permille = 1000;
      rise_permille = 1000;
      hold_low_until = 0;
      check_back_to_back = 0;
      packet_open = 0;
      entry = -1;
      position = 0;
      ready_throughout = 0;
      packet_tag = 0;
      header_cycle = 0;
      waiting = 0;
      waiting_data = '0;
      waiting_last = 0;
      random_state = seed * 32'h9E3779B9 + 32'h6A09E667 + port_number;
      if (random_state == 0) begin
        random_state = 1;
      end
      beats_taken = 0;
    endfunction

    function int draw_permille();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return int'(random_state % 1000);
    endfunction

    function void set_mode(int new_mode, int high, int rise, int hold_cycles);
      if (new_mode == READY_HOLD_LOW) begin
        hold_low_until = board.cycle + longint'(hold_cycles);
        return;
      end
      mode = new_mode;
      high_permille = high;
      rise_permille = rise;
    endfunction

    function bit next_ready();
      if (board.cycle < hold_low_until) begin
        return 0;
      end
      case (mode)
        READY_BURSTY: return ready ? (draw_permille() < high_permille) : (draw_permille() < rise_permille);
        READY_EPOCHS: begin
          if ((board.cycle / EPOCH_CYCLES) % 2 == 1) begin
            return 1;
          end
          return ready ? (draw_permille() < high_permille) : (draw_permille() < rise_permille);
        end
        default: return draw_permille() < high_permille;
      endcase
    endfunction

    // Take a beat if one moves, then choose ready for the next cycle
    function bit step(bit in_reset, bit valid, bit last, logic [255:0] data);
      if (in_reset) begin
        packet_open = 0;
        waiting = 0;
        ready = next_ready();
        return ready;
      end

      // A beat that did not move must hold
      if (waiting && (!valid || data !== waiting_data || last !== waiting_last)) begin
        board.fail($sformatf("egress %0d: a beat changed or fell before it moved (valid %0d)", port, valid));
      end
      waiting = valid && !ready;
      waiting_data = data;
      waiting_last = last;

      // A beat moves
      if (valid && ready) begin
        beats_taken++;
        if (!packet_open) begin
          entry = board.take_header(port, data);
          packet_tag = int'(data[15:0]);
          header_cycle = board.cycle;
          position = 0;
          packet_open = 1;
          ready_throughout = 1;
        end
        if (entry >= 0) begin
          board.check_beat(port, entry, position, data, last);
        end
        position++;
        if (last) begin
          packet_open = 0;
        end
      end else if (packet_open && ready && ready_throughout && check_back_to_back) begin
        board.fail($sformatf("egress %0d: tag %0d has no beat %0d although ready has stayed high since its header moved at cycle %0d",
                             port, packet_tag, position, header_cycle));
        ready_throughout = 0;
      end
      if (packet_open && !ready) begin
        ready_throughout = 0;
      end

      ready = next_ready();
      return ready;
    endfunction
  endclass

endpackage
