// Testbench case tables and scoreboard

package pcd_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Table depths
  localparam int INGRESS_DEPTH = 65536;
  localparam int EGRESS_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 2048;
  localparam int EXPECT_DEPTH = 4096;

  // Script entry kinds
  localparam int ENTRY_PACKET = 1;
  localparam int ENTRY_READY = 2;
  localparam int ENTRY_RESET = 3;
  localparam int ENTRY_SETTINGS = 4;

  // Gate kinds
  localparam int GATE_NONE = 0;
  localparam int GATE_HEADER = 1;
  localparam int GATE_DELIVERED = 2;
  localparam int GATE_ALL_OPEN = 3;
  localparam int GATE_SENT = 4;

  // Expected packet flags
  localparam int FLAG_SPINE = 1;
  localparam int FLAG_ALTERNATIVE = 2;
  localparam int FLAG_LOOSE = 4;
  localparam int FLAG_TIMED = 8;
  localparam int FLAG_CONFIG = 16;

  // Settings flags
  localparam int SETTING_BACK_TO_BACK = 1;
  localparam int SETTING_THROUGHPUT = 2;

  localparam int STATUS_RETRY = 2;
  localparam int CONTROL_PORT = 15;
  localparam int SPINE_SOURCE = 15;
  localparam int PAYLOAD_BITS = 14400;
  localparam int LONG_PACKET = 58;

  // Cycles after its last beat from which a configuration binds, and the time a header needs to reach an engine
  localparam longint CONFIG_SETTLE = 40;
  localparam longint ENGINE_REACH = 16;

  // Case tables, filled from tests/cases
  logic [127:0] ingress_beat [INGRESS_DEPTH];
  logic [255:0] egress_beat [EGRESS_DEPTH];
  logic [511:0] script_entry [SCRIPT_DEPTH];
  logic [511:0] expect_entry [EXPECT_DEPTH];

  function automatic int field(logic [511:0] entry, int index);
    return int'(entry[32 * index +: 32]);
  endfunction

  function automatic bit has_flag(int index, int flag);
    return (field(expect_entry[index], 4) & flag) != 0;
  endfunction

  // Expected packets of one tag, as queues of steps
  class tag_track;
    int engine_steps[$];
    int spine_steps[$];
    longint last_header_cycle;
    int engine;

    function new();
      last_header_cycle = -1;
      engine = -1;
    endfunction
  endclass

  class scoreboard;
    longint cycle;
    int errors;
    int phase;
    int pending;
    int delivered;
    int received;
    int config_settled;
    int config_free;
    bit all_open;
    tag_track tracks[int];
    int header_counts[int];
    longint entry_first[int];
    longint entry_last[int];
    longint config_first[$];
    longint config_last[$];
    int config_variant[$];
    longint payload_cycles[$];

    function new();
      cycle = 0;
      errors = 0;
      phase = 0;
      pending = 0;
      delivered = 0;
      received = 0;
      config_settled = 0;
      config_free = 0;
      all_open = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
      end
    endfunction

    // Load the expected packets of a phase
    function void load_phase(int new_phase);
      phase = new_phase;
      pending = 0;
      delivered = 0;
      tracks.delete();
      header_counts.delete();
      entry_first.delete();
      entry_last.delete();
      config_first.delete();
      config_last.delete();
      config_variant.delete();
      for (int index = 0; index < EXPECT_DEPTH; index++) begin
        int tag;
        if (field(expect_entry[index], 0) == 0) begin
          break;
        end
        if (field(expect_entry[index], 7) != new_phase || has_flag(index, FLAG_ALTERNATIVE)) begin
          continue;
        end
        tag = field(expect_entry[index], 1);
        if (!tracks.exists(tag)) begin
          tracks[tag] = new();
        end
        if (has_flag(index, FLAG_SPINE)) begin
          tracks[tag].spine_steps.push_back(index);
        end else begin
          tracks[tag].engine_steps.push_back(index);
        end
        pending++;
      end
    endfunction

    function bit gate_passed(logic [511:0] entry);
      int kind = field(entry, 6);
      int key;
      case (kind)
        GATE_NONE: return 1;
        GATE_HEADER: begin
          key = field(entry, 7) * 16 + field(entry, 8);
          return header_counts.exists(key) && header_counts[key] >= field(entry, 9);
        end
        GATE_DELIVERED: return delivered >= field(entry, 9);
        GATE_ALL_OPEN: return all_open;
        GATE_SENT: return entry_last.exists(field(entry, 9));
        default: begin
          fail($sformatf("unknown gate kind %0d in the script", kind));
          return 1;
        end
      endcase
    endfunction

    // Record the beats that a channel controller sends
    function void note_sent(int index, bit first, bit last);
      logic [511:0] entry = script_entry[index];
      if (first) begin
        entry_first[index] = cycle;
        if (field(entry, 12) != 0) begin
          config_first.push_back(cycle);
          config_last.push_back(-1);
          config_variant.push_back(field(entry, 11));
        end
      end
      if (last) begin
        entry_last[index] = cycle;
        if (field(entry, 12) != 0) begin
          config_last[config_last.size() - 1] = cycle;
        end
      end
    endfunction

    // Configurations that the interface lets a page read use
    function bit config_permitted(int page_entry, int variant);
      longint header;
      int count = 0;
      bit allowed = 0;
      if (!entry_first.exists(page_entry)) begin
        fail($sformatf("no header time for script entry %0d", page_entry));
        return 1;
      end
      header = entry_first[page_entry];
      while (count < config_first.size() && config_first[count] <= header) begin
        count++;
      end

      // Settled configuration
      if (count == 0) begin
        allowed = (variant == 0);
      end else begin
        allowed = (variant == config_variant[count - 1]);
      end

      // Configuration still arriving or settling
      if (count > 0 && (config_last[count - 1] < 0 || header <= config_last[count - 1] + CONFIG_SETTLE)) begin
        if (count == 1) begin
          allowed |= (variant == 0);
        end else begin
          allowed |= (variant == config_variant[count - 2]);
        end
      end

      // Configuration that starts before the header can have reached an engine
      if (count < config_first.size() && config_first[count] <= header + ENGINE_REACH) begin
        allowed |= (variant == config_variant[count]);
      end
      return allowed;
    endfunction

    function bit header_matches(int index, logic [255:0] beat);
      logic [255:0] expected = egress_beat[field(expect_entry[index], 2)];
      logic [255:0] mask = '1;
      mask[35:32] = '0;
      mask[27] = 1'b0;
      if (has_flag(index, FLAG_LOOSE)) begin
        mask = '0;
        mask[19:0] = '1;
      end
      return ((beat ^ expected) & mask) == '0;
    endfunction

    // Match a status header with the next expected packet of its tag
    function int take_header(int port, logic [255:0] beat);
      int tag = int'(beat[15:0]);
      int status = int'(beat[19:16]);
      int source = int'(beat[35:32]);
      int key = tag * 16 + status;
      int first;
      int chosen = -1;
      bit spine = (source == SPINE_SOURCE);
      received++;
      if (!header_counts.exists(key)) begin
        header_counts[key] = 0;
      end
      header_counts[key]++;
      if (!spine && source > 7) begin
        fail($sformatf("egress %0d: source %0d is no engine and not the spine, header %h", port, source, beat[35:0]));
      end

      // Take the next step of the tag
      if (!tracks.exists(tag) || (spine && tracks[tag].spine_steps.size() == 0)
          || (!spine && tracks[tag].engine_steps.size() == 0)) begin
        fail($sformatf("egress %0d: unexpected packet, header %h", port, beat[35:0]));
        return -1;
      end
      if (spine) begin
        first = tracks[tag].spine_steps.pop_front();
      end else begin
        first = tracks[tag].engine_steps.pop_front();
      end
      pending--;

      // A resident codeword stays in one engine
      if (!spine) begin
        if (tracks[tag].engine >= 0 && tracks[tag].engine != source) begin
          fail($sformatf("egress %0d: tag %0d comes from engine %0d after engine %0d", port, tag, source,
                         tracks[tag].engine));
        end
        tracks[tag].engine = (status == STATUS_RETRY) ? source : -1;
      end

      // Pick the alternative that matches and that the timing allows
      for (int index = first; index < EXPECT_DEPTH; index++) begin
        if (index > first && !has_flag(index, FLAG_ALTERNATIVE)) begin
          break;
        end
        if (!header_matches(index, beat)) begin
          continue;
        end
        if (has_flag(index, FLAG_CONFIG)
            && !config_permitted(field(expect_entry[index], 8), field(expect_entry[index], 9))) begin
          if (chosen < 0) begin
            chosen = -2 - index;
          end
          continue;
        end
        chosen = index;
        break;
      end
      if (chosen == -1) begin
        fail($sformatf("egress %0d: header %h, expected %h", port, beat[35:0],
                       egress_beat[field(expect_entry[first], 2)][35:0]));
        chosen = first;
      end else if (chosen < -1) begin
        chosen = -2 - chosen;
        fail($sformatf("egress %0d: header %h shows a configuration that its arrival time rules out", port,
                       beat[35:0]));
      end

      // Note what the timing left open
      if (has_flag(chosen, FLAG_CONFIG)) begin
        int page_entry = field(expect_entry[chosen], 8);
        if (config_permitted(page_entry, 0) && config_permitted(page_entry, 1)) begin
          config_free++;
        end else begin
          config_settled++;
        end
      end else if (chosen != first) begin
        $display("cycle %0d: egress %0d: tag %0d matches alternative %0d of its step, header %h", cycle, port, tag,
                 chosen - first, beat[35:0]);
      end

      // Check the engine where the dispatch rules fix it
      if (field(expect_entry[chosen], 10) != 0 && !spine && ((field(expect_entry[chosen], 10) >> source) & 1) == 0) begin
        fail($sformatf("egress %0d: tag %0d comes from engine %0d, expected one of mask %02h", port, tag, source,
                       field(expect_entry[chosen], 10)));
      end

      // Check the release timing
      if (has_flag(chosen, FLAG_TIMED)) begin
        longint gap = cycle - tracks[tag].last_header_cycle;
        $display("cycle %0d: egress %0d: tag %0d status %0d comes %0d cycles after its previous header", cycle, port,
                 tag, status, gap);
        if (tracks[tag].last_header_cycle < 0 || gap < longint'(field(expect_entry[chosen], 5))
            || gap > longint'(field(expect_entry[chosen], 6))) begin
          fail($sformatf("egress %0d: tag %0d status %0d came %0d cycles after its previous header, expected %0d to %0d",
                         port, tag, status, gap, field(expect_entry[chosen], 5), field(expect_entry[chosen], 6)));
        end
      end
      tracks[tag].last_header_cycle = cycle;
      return chosen;
    endfunction

    // Compare one beat of a packet, the header included
    function void check_beat(int port, int index, int position, logic [255:0] beat, bit last);
      int length = field(expect_entry[index], 3);
      int tag = field(expect_entry[index], 1);
      logic [255:0] expected;
      if (position >= length) begin
        if (position == length) begin
          fail($sformatf("egress %0d: tag %0d runs past its %0d beats", port, tag, length));
        end
        return;
      end
      expected = egress_beat[field(expect_entry[index], 2) + position];
      if (position > 0 && !has_flag(index, FLAG_LOOSE) && beat !== expected) begin
        int bit_index = 0;
        while (bit_index < 256 && beat[bit_index] === expected[bit_index]) begin
          bit_index++;
        end
        fail($sformatf("egress %0d: tag %0d data beat %0d differs first at bit %0d (payload bit %0d)",
                       port, tag, position, bit_index, 256 * (position - 1) + bit_index));
      end
      if (last != (position == length - 1)) begin
        fail($sformatf("egress %0d: tag %0d has last %0d on beat %0d of %0d", port, tag, last, position, length));
      end
      if (last && length == LONG_PACKET) begin
        payload_cycles.push_back(cycle);
      end
      if (position == length - 1) begin
        delivered++;
      end
    endfunction

    // List what is still expected
    function void report_pending();
      int shown = 0;
      foreach (tracks[tag]) begin
        int steps[$];
        steps = {tracks[tag].engine_steps, tracks[tag].spine_steps};
        foreach (steps[position]) begin
          if (shown < 20) begin
            $display("  still expected: tag %0d header %h", tag,
                     egress_beat[field(expect_entry[steps[position]], 2)][35:0]);
          end
          shown++;
        end
      end
    endfunction
  endclass

endpackage
