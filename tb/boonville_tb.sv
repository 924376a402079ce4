`timescale 1ns/1ps

module boonville_tb;

  // CONSTANTS
  localparam int PACKET_BEATS = 1354;
  localparam int TILE_BEATS = 1040;
  localparam int MAX_PACKETS = 16;
  localparam int MAX_IN_BEATS = MAX_PACKETS * 1400;
  localparam int MAX_OUT_BEATS = MAX_PACKETS * TILE_BEATS;
  localparam int TILE_CYCLES = 2048;
  localparam int GAIN_SECTION = 380;
  localparam int CHROMA_SECTION = 842;
  localparam int BIST_MIN_CYCLES = 10240;          // 10 March C- operations x 256 words x 2 halves x 2 backgrounds
  localparam int BIST_HOLD_CYCLES = 10248;         // input held for a BIST from an idle core
  localparam int FIRST_BEAT_LATENCY = 482;         // tile start to first output beat, estimate for aiming only

  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 100.0;

  localparam logic [7:0] NODE = 8'h21;
  localparam logic [7:0] OTHER_NODE = 8'h22;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_BLEND = 8'h02;
  localparam logic [7:0] REG_TEXTURE = 8'h03;
  localparam logic [7:0] REG_CORING = 8'h04;
  localparam logic [7:0] REG_MISSING = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;

  localparam logic [31:0] BLEND_MASK = 32'h00FF_3FFF;
  localparam logic [31:0] TEXTURE_MASK = 32'h0000_FFFF;
  localparam logic [31:0] CORING_MASK = 32'h0000_7FFF;
  localparam logic [31:0] BLEND_DEFAULT = 32'h0010_0800;
  localparam logic [31:0] TEXTURE_DEFAULT = 32'h0000_1830;
  localparam logic [31:0] CORING_DEFAULT = 32'h0000_0040;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1B5E_0001;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW = 3;

  // CLOCKS AND RESETS
  real clk_period = 7.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;

  // The three clocks start at unrelated offsets so that their edges never line up.
  initial begin
    #1.3;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #11.9;
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  boonville_shp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // s_axis_tready edges, for the BIST hold time
  logic ready_before = 1'b0;
  int ready_falls = 0;
  longint ready_fall_cycle = 0;
  longint ready_rise_cycle = 0;
  always @(posedge clk) begin
    ready_before <= s_axis_tready === 1'b1;
    if (ready_before && s_axis_tready === 1'b0) begin
      ready_falls <= ready_falls + 1;
      ready_fall_cycle <= cycle;
    end
    if (!ready_before && s_axis_tready === 1'b1)
      ready_rise_cycle <= cycle;
  end

  // s_axis_tready low for at least a BIST's length
  int long_holds = 0;
  longint long_hold_fall = 0;
  longint long_hold_rise = 0;
  always @(posedge clk) begin
    if (ready_before && s_axis_tready === 1'b0)
      long_hold_fall <= cycle;
    if (!ready_before && s_axis_tready === 1'b1 && cycle - long_hold_fall >= longint'(BIST_MIN_CYCLES)) begin
      long_holds <= long_holds + 1;
      long_hold_rise <= cycle;
    end
  end

  // RUN STATE
  string test_name = "workload";
  bit bench_started = 1'b0;
  realtime watchdog_ns = 3.0e6;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Every run ends here at the latest, so a hung design fails instead of running on.
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    end
  end

  // CASE FILES
  logic [65:0] in_beats [MAX_IN_BEATS];            // 65 unread marker, 64 tlast, 63:0 tdata
  logic [66:0] exp0_beats [MAX_OUT_BEATS];         // 66 unread marker, 65 tlast, 64 tuser, 63:0 tdata
  logic [66:0] exp1_beats [MAX_OUT_BEATS];
  logic [31:0] packet_words [MAX_PACKETS + 1];
  logic [96:0] config_sets [2];

  int packet_count = 0;
  int good_count = 0;
  int total_beats = 0;
  int packet_first [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  bit packet_good [MAX_PACKETS];
  bit packet_second [MAX_PACKETS];
  int packet_good_index [MAX_PACKETS];
  int good_packet [MAX_PACKETS];
  logic [22:0] good_tag [MAX_PACKETS];
  bit sets_differ [MAX_PACKETS];
  int beat_packet [MAX_IN_BEATS];

  function automatic logic [22:0] beat_tag(input logic [63:0] data);
    return {data[63:58], data[47:42], data[31:26], data[14:10]};
  endfunction

  function automatic logic [31:0] config_word(input int set, input logic [7:0] register);
    case (register)
      REG_BLEND: return config_sets[set][95:64];
      REG_TEXTURE: return config_sets[set][63:32];
      default: return config_sets[set][31:0];
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [7:0] register);
    case (register)
      REG_BLEND: return BLEND_MASK;
      REG_TEXTURE: return TEXTURE_MASK;
      REG_CORING: return CORING_MASK;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic load_case();
    string base;
    int lines;
    int last;
    // bist_short sends no packet and takes only the configuration of the bist case
    base = {"tests/cases/", test_name == "bist_short" ? "bist" : test_name};

    for (int i = 0; i < MAX_IN_BEATS; i++)
      in_beats[i] = 66'h1 << 65;
    for (int i = 0; i < MAX_OUT_BEATS; i++) begin
      exp0_beats[i] = 67'h1 << 66;
      exp1_beats[i] = 67'h1 << 66;
    end
    for (int i = 0; i <= MAX_PACKETS; i++)
      packet_words[i] = '0;

    // bookkeeping starts clear, also where a gate-level run fills variables at random
    for (int k = 0; k < MAX_PACKETS; k++) begin
      packet_started[k] = 1'b0;
      packet_loaded[k] = 1'b0;
      packet_cut[k] = 1'b0;
      packet_first_accept[k] = 0;
      packet_last_accept[k] = 0;
      good_received[k] = 1'b0;
      good_lost[k] = 1'b0;
      good_set[k] = 0;
      first_beat_cycle[k] = 0;
      last_beat_cycle[k] = 0;
      first_beat_time[k] = 0.0;
      sets_differ[k] = 1'b0;
      for (int q = 0; q < 16; q++)
        out_gains[k][q] = '0;
    end
    out_match[0] = 1'b0;
    out_match[1] = 1'b0;
    m_previous_beat = '0;
    s_previous_beat = '0;
    config_sets[0] = 97'h1 << 96;
    config_sets[1] = 97'h1 << 96;

    $readmemh({base, ".pkt.hex"}, packet_words);
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".exp0.hex"}, exp0_beats);
    $readmemh({base, ".exp1.hex"}, exp1_beats);
    $readmemh({base, ".cfg.hex"}, config_sets);

    // packet table
    while (packet_count < MAX_PACKETS && packet_words[packet_count] != 0)
      packet_count++;
    if (packet_count == 0)
      fail({"case file missing or empty: ", base, ".pkt.hex"});
    for (int k = 0; k < packet_count; k++) begin
      packet_first[k] = total_beats;
      packet_length[k] = int'(packet_words[k][31:16]);
      packet_good[k] = packet_words[k][0];
      packet_second[k] = packet_words[k][1];
      packet_good_index[k] = packet_good[k] ? good_count : -1;
      if (packet_good[k]) begin
        good_packet[good_count] = k;
        good_count++;
      end
      if (packet_good[k] != (packet_length[k] == PACKET_BEATS))
        fail($sformatf("case file: packet %0d of %0d beats marked good=%0b", k, packet_length[k], packet_good[k]));
      for (int b = 0; b < packet_length[k]; b++)
        beat_packet[total_beats + b] = k;
      total_beats += packet_length[k];
    end
    if (total_beats > MAX_IN_BEATS)
      fail("case file: too many input beats");

    // input beats: tlast only on the last beat of each packet
    lines = 0;
    while (lines < MAX_IN_BEATS && !in_beats[lines][65])
      lines++;
    if (lines != total_beats)
      fail($sformatf("case file: %0d input beats in %s.in.hex, %0d in the packet table", lines, base, total_beats));
    for (int k = 0; k < packet_count; k++) begin
      last = packet_first[k] + packet_length[k] - 1;
      for (int b = packet_first[k]; b <= last; b++)
        if (in_beats[b][64] != (b == last))
          fail($sformatf("case file: packet %0d has tlast=%0b on beat %0d", k, in_beats[b][64], b - packet_first[k]));
    end

    // expected beats and tags
    lines = 0;
    while (lines < MAX_OUT_BEATS && !exp0_beats[lines][66])
      lines++;
    if (lines != good_count * TILE_BEATS)
      fail($sformatf("case file: %0d beats in %s.exp0.hex for %0d good packets", lines, base, good_count));
    lines = 0;
    while (lines < MAX_OUT_BEATS && !exp1_beats[lines][66])
      lines++;
    if (lines != good_count * TILE_BEATS)
      fail($sformatf("case file: %0d beats in %s.exp1.hex for %0d good packets", lines, base, good_count));
    if (config_sets[0][96] || config_sets[1][96])
      fail({"case file missing or short: ", base, ".cfg.hex"});
    for (int j = 0; j < good_count; j++) begin
      good_tag[j] = beat_tag(exp0_beats[j * TILE_BEATS][63:0]);
      if (beat_tag(exp1_beats[j * TILE_BEATS][63:0]) != good_tag[j])
        fail($sformatf("case file: good packet %0d has different tags in exp0 and exp1", j));
      if (in_beats[packet_first[good_packet[j]] + CHROMA_SECTION][62:40] != good_tag[j])
        fail($sformatf("case file: input tag of packet %0d differs from its expected output tag", good_packet[j]));
      sets_differ[j] = 1'b0;
      for (int b = 0; b < TILE_BEATS; b++)
        if (exp0_beats[j * TILE_BEATS + b] != exp1_beats[j * TILE_BEATS + b])
          sets_differ[j] = 1'b1;
    end
    $display("tb: case %s, %0d packets (%0d good), %0d input beats", test_name, packet_count, good_count, total_beats);
  endtask

  // STREAM SOURCE
  int source_next = 0;                             // beat on the bus, or the next one to offer
  int source_limit = 0;                            // beats below this index may be offered
  int source_pause = -1;                           // beat held back until cleared
  int gap_percent = 0;
  int long_gap_per_mille = 0;
  int long_gap_min = 0;
  int long_gap_max = 0;
  int long_gap_left = 0;
  bit packet_started [MAX_PACKETS];
  bit packet_loaded [MAX_PACKETS];
  bit packet_cut [MAX_PACKETS];
  longint packet_first_accept [MAX_PACKETS];
  longint packet_last_accept [MAX_PACKETS];
  bit expect_error = 1'b0;

  always @(posedge clk) begin
    int position;
    int packet;
    bit offer;
    position = source_next;
    if (s_axis_tvalid && s_axis_tready) begin
      packet = beat_packet[position];
      if (position == packet_first[packet]) begin
        packet_started[packet] = 1'b1;
        packet_first_accept[packet] = cycle;
      end
      if (position == packet_first[packet] + packet_length[packet] - 1) begin
        packet_loaded[packet] = 1'b1;
        packet_last_accept[packet] = cycle;
        if (!packet_good[packet] || packet_cut[packet])
          expect_error = 1'b1;
      end
      position++;
      source_next = position;
    end

    if (!(s_axis_tvalid && !s_axis_tready)) begin
      offer = position < source_limit && position != source_pause;
      if (offer && long_gap_left > 0) begin
        long_gap_left--;
        offer = 1'b0;
      end
      else if (offer && long_gap_per_mille > 0 && random32() % 1000 < long_gap_per_mille) begin
        long_gap_left = random_range(long_gap_min, long_gap_max);
        offer = 1'b0;
      end
      else if (offer && gap_percent > 0 && random32() % 100 < gap_percent)
        offer = 1'b0;
      if (offer) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= in_beats[position][63:0];
        s_axis_tlast <= in_beats[position][64];
      end
      else begin
        // idle bus carries junk, which the loader must ignore
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {random32(), random32()};
        s_axis_tlast <= random32() % 2 == 0;
      end
    end
  end

  // STREAM SINK
  int sink_mode = READY_ALWAYS;
  int sink_ready_percent = 100;
  int sink_stall_per_mille = 0;
  int sink_stall_min = 0;
  int sink_stall_max = 0;
  int sink_stall_left = 0;
  longint stall_load_cycles = 0;                   // cycles with the output stalled while the loader takes beats

  int out_beat = 0;                                // beat within the current output packet
  int out_good = -1;                               // good index of the current output packet
  bit out_match [2];
  int out_mismatch_beat [2];
  logic [65:0] out_mismatch_value [2];
  logic [65:0] out_mismatch_actual [2];
  int last_good = -1;
  int tiles_received = 0;
  int tiles_since_reset = 0;
  longint out_beats_total = 0;
  bit good_received [MAX_PACKETS];
  bit good_lost [MAX_PACKETS];
  int good_set [MAX_PACKETS];                      // 0, 1, or 2 for a tile that matches both sets
  longint first_beat_cycle [MAX_PACKETS];
  longint last_beat_cycle [MAX_PACKETS];
  realtime first_beat_time [MAX_PACKETS];
  logic [63:0] out_gains [MAX_PACKETS][16];
  int set_now = 0;
  bit set_switch_allowed = 1'b0;
  int first_set1_good = -1;

  function automatic string beat_text(input logic [65:0] beat);
    return $sformatf("tlast %b tuser %b tdata %016h", beat[65], beat[64], beat[63:0]);
  endfunction

  function automatic void start_packet(input logic [65:0] beat);
    logic [22:0] tag;
    int found;
    tag = beat_tag(beat[63:0]);
    found = -1;
    for (int j = 0; j < good_count; j++)
      if (good_tag[j] == tag)
        found = j;
    if (!beat[15])
      fail($sformatf("output packet starts without the start flag: %s", beat_text(beat)));
    if (found < 0)
      fail($sformatf("output packet with unknown tag %06h", tag));
    if (good_received[found] || found <= last_good)
      fail($sformatf("output packet with tag %06h repeated or out of order (last tile %0d, this %0d)", tag, last_good, found));
    if (good_lost[found])
      fail($sformatf("tile with tag %06h was lost by a core reset but is sent again", tag));
    for (int j = last_good + 1; j < found; j++)
      if (!good_lost[j])
        fail($sformatf("tile with tag %06h is missing (next packet has tag %06h)", good_tag[j], tag));
    if (!packet_loaded[good_packet[found]])
      fail($sformatf("output of tag %06h starts before its input packet was complete", tag));
    out_good = found;
    last_good = found;
    out_match[0] = 1'b1;
    out_match[1] = 1'b1;
    first_beat_cycle[found] = cycle;
    first_beat_time[found] = $realtime;
  endfunction

  function automatic void finish_packet();
    if (set_now == 0 && !out_match[0] && out_match[1]) begin
      set_now = 1;
      first_set1_good = out_good;
      $display("tb: tile %0d (tag %06h) is the first with set 1", out_good, good_tag[out_good]);
    end
    good_set[out_good] = (out_match[0] && out_match[1]) ? 2 : set_now;
    good_received[out_good] = 1'b1;
    last_beat_cycle[out_good] = cycle;
    tiles_received++;
    tiles_since_reset++;
    out_beat = 0;
    out_good = -1;
  endfunction

  function automatic void take_beat(input logic [65:0] beat);
    int index;
    logic [65:0] expected;
    bit allowed;
    if (out_beat == 0)
      start_packet(beat);
    index = out_good * TILE_BEATS + out_beat;
    for (int s = 0; s < 2; s++) begin
      expected = (s == 0) ? exp0_beats[index][65:0] : exp1_beats[index][65:0];
      if (out_match[s] && beat !== expected) begin
        out_match[s] = 1'b0;
        out_mismatch_beat[s] = out_beat;
        out_mismatch_value[s] = expected;
        out_mismatch_actual[s] = beat;
      end
    end
    allowed = out_match[set_now] || (set_now == 0 && set_switch_allowed && out_match[1]);
    if (!allowed)
      fail($sformatf("tile %0d (tag %06h) beat %0d: expected (set %0d) %s, got %s", out_good, good_tag[out_good],
                     out_mismatch_beat[set_now], set_now, beat_text(out_mismatch_value[set_now]),
                     beat_text(out_mismatch_actual[set_now])));
    if (beat[64] && out_beat % 260 >= 256)
      out_gains[out_good][4 * (out_beat / 260) + out_beat % 260 - 256] = beat[63:0];
    out_beats_total++;
    if (out_beat == TILE_BEATS - 1)
      finish_packet();
    else
      out_beat++;
  endfunction

  always @(posedge clk) begin
    bit ready;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && bench_started)
      take_beat({m_axis_tlast, m_axis_tuser, m_axis_tdata});

    if (sink_stall_left > 0) begin
      sink_stall_left--;
      ready = 1'b0;
    end
    else begin
      case (sink_mode)
        READY_ALWAYS: ready = 1'b1;
        READY_RANDOM: ready = random32() % 100 < sink_ready_percent;
        READY_STALLS:
          if (random32() % 1000 < sink_stall_per_mille) begin
            sink_stall_left = random_range(sink_stall_min, sink_stall_max);
            ready = 1'b0;
          end
          else
            ready = random32() % 100 < sink_ready_percent;
        default: ready = 1'b0;
      endcase
    end
    if (sink_stall_left > 0 && s_axis_tvalid && s_axis_tready)
      stall_load_cycles++;
    m_axis_tready <= ready;
  end

  // CORE RESET BOOKKEEPING
  int core_resets = 0;
  int core_release_edges = 100;

  // Tiles in the core when the reset hits are lost, and the rest of a cut packet follows as a short packet.
  always @(negedge rst_n) begin
    if (bench_started) begin
      core_resets++;
      if (out_beat != 0) begin
        $display("tb: core reset cuts tile %0d (tag %06h) at output beat %0d", out_good, good_tag[out_good], out_beat);
        good_lost[out_good] = 1'b1;
        out_beat = 0;
        out_good = -1;
      end
      expect_error = 1'b0;
      for (int k = 0; k < packet_count; k++) begin
        if (packet_started[k] && !packet_loaded[k]) begin
          packet_cut[k] = 1'b1;
          $display("tb: core reset cuts input packet %0d", k);
        end
        if (packet_good[k] && packet_started[k] && !good_received[packet_good_index[k]] && !good_lost[packet_good_index[k]]) begin
          good_lost[packet_good_index[k]] = 1'b1;
          $display("tb: core reset loses tile %0d (tag %06h)", packet_good_index[k], good_tag[packet_good_index[k]]);
        end
      end
      tiles_since_reset = 0;
    end
  end

  // STREAM PROTOCOL CHECKS
  bit m_previous_stalled = 1'b0;
  logic [65:0] m_previous_beat;
  int m_previous_resets = 0;
  bit s_previous_stalled = 1'b0;
  logic [64:0] s_previous_beat;

  always @(posedge clk) begin
    if (bench_started) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tuser, m_axis_tdata}))
        fail("m_axis beat has unknown bits while valid");

      if (!rst_n || core_release_edges < 4) begin
        if (m_axis_tvalid)
          fail("m_axis_tvalid high during or right after a core reset");
        if (s_axis_tready)
          fail("s_axis_tready high during or right after a core reset");
      end
      if (!rst_n)
        core_release_edges = 0;
      else if (core_release_edges < 100)
        core_release_edges++;

      if (m_previous_stalled && core_resets == m_previous_resets) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was taken");
        if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != m_previous_beat)
          fail($sformatf("m_axis beat changed while stalled: %s became %s", beat_text(m_previous_beat),
                         beat_text({m_axis_tlast, m_axis_tuser, m_axis_tdata})));
      end
      m_previous_stalled = m_axis_tvalid && !m_axis_tready;
      m_previous_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      m_previous_resets = core_resets;

      if (s_previous_stalled && (!s_axis_tvalid || {s_axis_tlast, s_axis_tdata} != s_previous_beat))
        fail("bench source changed s_axis while stalled");
      s_previous_stalled = s_axis_tvalid && !s_axis_tready;
      s_previous_beat = {s_axis_tlast, s_axis_tdata};
    end
  end

  // RING MASTER
  logic [8:0] ring_tx [16];                        // {first, byte} to send
  logic [8:0] ring_seen [$];                       // {first, byte} forwarded by the node
  logic [8:0] ring_sampled = '0;
  bit ring_sampled_valid = 1'b0;
  int ring_quiet = 0;

  // Every byte must come out exactly one ring_clk cycle after the node sampled it.
  always @(posedge ring_clk) begin
    if (bench_started) begin
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid not low during ring_rst_n");
        ring_quiet = 2;
      end
      else if (ring_quiet > 0)
        ring_quiet--;
      else begin
        if ($isunknown(ring_out_valid))
          fail("ring_out_valid is unknown");
        if (ring_out_valid != ring_sampled_valid || (ring_out_valid && ring_out_first != ring_sampled[8]))
          fail($sformatf("ring output valid %0b first %0b, but the node took valid %0b first %0b one cycle before",
                         ring_out_valid, ring_out_first, ring_sampled_valid, ring_sampled[8]));
      end
      if (ring_out_valid === 1'b1)
        ring_seen.push_back({ring_out_first, ring_out_data});
      ring_sampled_valid = ring_in_valid;
      ring_sampled = {ring_in_first, ring_in_data};
    end
  end

  // Bytes change on the falling edge. Verilator lets a task's write at a rising edge reach clocked
  // processes at that same edge, so driving on the rising edge would move every byte a cycle early.
  task automatic ring_transfer(input int count);
    int waited;
    @(posedge ring_clk);
    ring_seen.delete();
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = ring_tx[i][8];
      ring_in_data = ring_tx[i][7:0];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 8'(random32());
    waited = 0;
    while (ring_seen.size() < count) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4)
        fail($sformatf("ring forwarded %0d of %0d bytes", ring_seen.size(), count));
    end
    for (int i = 0; i < count; i++)
      if (ring_seen[i][8] != ring_tx[i][8])
        fail($sformatf("ring byte %0d forwarded with first=%0b", i, ring_seen[i][8]));
  endtask

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] node, input logic [7:0] register,
                            input logic [31:0] data, input logic [7:0] status,
                            output logic [31:0] data_out, output logic [7:0] status_out);
    ring_tx[0] = {1'b1, command};
    ring_tx[1] = {1'b0, node};
    ring_tx[2] = {1'b0, register};
    for (int i = 0; i < 4; i++)
      ring_tx[3 + i] = {1'b0, data[31 - 8 * i -: 8]};
    ring_tx[7] = {1'b0, status};
    ring_transfer(8);
    for (int i = 0; i < 3; i++)
      if (ring_seen[i] != ring_tx[i])
        fail($sformatf("ring frame byte %0d changed from %02h to %02h", i, ring_tx[i][7:0], ring_seen[i][7:0]));
    data_out = {ring_seen[3][7:0], ring_seen[4][7:0], ring_seen[5][7:0], ring_seen[6][7:0]};
    status_out = ring_seen[7][7:0];
  endtask

  function automatic void check_ring_status(input logic [7:0] register, input logic [7:0] sent,
                                            input logic [7:0] returned, input bit refused);
    if (returned[7:2] != sent[7:2] || returned[0] != 1'b1 || returned[1] != refused)
      fail($sformatf("register %02h: status byte %02h returned as %02h, expected done=1 error=%0b", register, sent,
                     returned, refused));
  endfunction

  task automatic ring_write(input logic [7:0] register, input logic [31:0] value, input bit refused);
    logic [7:0] status;
    logic [7:0] status_out;
    logic [31:0] data_out;
    status = {6'(random32()), 2'b00};
    ring_frame(CMD_WRITE, NODE, register, value, status, data_out, status_out);
    if (data_out != value)
      fail($sformatf("write to register %02h: data %08h forwarded as %08h", register, value, data_out));
    check_ring_status(register, status, status_out, refused);
  endtask

  task automatic ring_read_checked(input logic [7:0] register, input bit refused, output logic [31:0] value);
    logic [7:0] status;
    logic [7:0] status_out;
    status = {6'(random32()), 2'b00};
    ring_frame(CMD_READ, NODE, register, random32(), status, value, status_out);
    check_ring_status(register, status, status_out, refused);
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] value);
    ring_read_checked(register, 1'b0, value);
  endtask

  task automatic expect_register(input logic [7:0] register, input logic [31:0] value);
    logic [31:0] read_value;
    ring_read(register, read_value);
    if (read_value != value)
      fail($sformatf("register %02h reads %08h, expected %08h", register, read_value, value));
  endtask

  task automatic wait_commit_taken();
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      ring_read(REG_CTRL, value);
      if (value[31:1] != 0)
        fail($sformatf("CTRL reads %08h", value));
      if (!value[0])
        return;
    end
    fail("commit still pending after 40 CTRL reads");
  endtask

  task automatic write_set(input int set, input bit junk);
    logic [7:0] register;
    logic [31:0] value;
    for (int r = 0; r < 3; r++) begin
      register = REG_BLEND + 8'(r);
      value = config_word(set, register);
      // unlisted bits are written as ones where asked, and must read back as zeros
      ring_write(register, junk ? value | ~register_mask(register) : value, 1'b0);
      expect_register(register, value & register_mask(register));
    end
  endtask

  task automatic commit_set(input int set, input bit junk);
    write_set(set, junk);
    ring_write(REG_CTRL, 32'h1, 1'b0);
    wait_commit_taken();
  endtask

  task automatic read_status(output logic [31:0] value);
    ring_read(REG_STATUS, value);
    if (value[15:4] != 0)
      fail($sformatf("STATUS reads %08h with unlisted bits set", value));
  endtask

  task automatic wait_status_bit(input int position, input bit level, input int attempts, input string what);
    logic [31:0] value;
    for (int i = 0; i < attempts; i++) begin
      read_status(value);
      if (value[position] == level)
        return;
      #(1000.0);
    end
    fail($sformatf("STATUS bit %0d never became %0b (%s), last %08h", position, level, what, value));
  endtask

  task automatic check_final_status();
    logic [31:0] value;
    logic [31:0] expected;
    expected = {16'(tiles_since_reset), 12'h000, 1'b0, 1'b0, 1'b1, expect_error};
    for (int i = 0; i < 20; i++) begin
      read_status(value);
      if (value == expected)
        return;
      #(500.0);
    end
    fail($sformatf("STATUS reads %08h, expected %08h (count %0d, error %0b, set applied, idle)", value, expected,
                   tiles_since_reset, expect_error));
  endtask

  task automatic check_id();
    logic [31:0] value;
    ring_read(REG_ID, value);
    if (value[31:8] != 24'hB50100 || value[7:0] < 9 || value[7:0] > 17 || !value[0])
      fail($sformatf("ID reads %08h", value));
    $display("tb: ID %08h, SAD_COLUMNS %0d", value, value[7:0]);
  endtask

  task automatic ring_reset_release(input int low_cycles);
    repeat (low_cycles) @(posedge ring_clk);
    #(RING_PERIOD * 0.25);
    ring_rst_n = 1'b1;
    // two edges clock the reset synchroniser, and the caller's next frame starts on the third
    @(posedge ring_clk);
  endtask

  task automatic ring_reset(input int low_cycles);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    ring_reset_release(low_cycles);
  endtask

  // A commit frame whose transfer is cut by ring_rst_n falling a given number of cycles after byte 6 was taken.
  task automatic ring_commit_cut(input int delay);
    ring_tx[0] = {1'b1, CMD_WRITE};
    ring_tx[1] = {1'b0, NODE};
    ring_tx[2] = {1'b0, REG_CTRL};
    ring_tx[3] = {1'b0, 8'h00};
    ring_tx[4] = {1'b0, 8'h00};
    ring_tx[5] = {1'b0, 8'h00};
    ring_tx[6] = {1'b0, 8'h01};
    ring_tx[7] = {1'b0, 8'h00};
    @(posedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = ring_tx[i][8];
      ring_in_data = ring_tx[i][7:0];
    end
    repeat (delay) @(posedge ring_clk);
    #(RING_PERIOD * 0.1);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_reset_release(4);
  endtask

  task automatic expect_ring_defaults();
    expect_register(REG_BLEND, BLEND_DEFAULT);
    expect_register(REG_TEXTURE, TEXTURE_DEFAULT);
    expect_register(REG_CORING, CORING_DEFAULT);
    expect_register(REG_CTRL, 32'h0);
  endtask

  // TAP MASTER
  bit tap_in_reset_state = 1'b1;
  logic [3:0] tap_ir = IR_IDCODE;
  bit bist_requested = 1'b0;

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo, output logic tdo_en);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
    tdo_en = jtag_tdo_en;
  endtask

  task automatic tap_step(input logic tms);
    logic tdo;
    logic tdo_en;
    tap_clock(tms, 1'b0, tdo, tdo_en);
    if (tdo_en !== 1'b0)
      fail("jtag_tdo_en high outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out, input string what);
    logic tdo;
    logic tdo_en;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], tdo, tdo_en);
      if (tdo_en !== 1'b1)
        fail($sformatf("jtag_tdo_en low in %s, bit %0d", what, i));
      data_out[i] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_ir_scan(input logic [3:0] instruction);
    logic [63:0] captured;
    if (tap_in_reset_state)
      tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shift(4, 64'(instruction), captured, "Shift-IR");
    tap_in_reset_state = 1'b0;
    if (captured[3:0] != IR_CAPTURE)
      fail($sformatf("IR capture %04b, expected %04b", captured[3:0], IR_CAPTURE));
    tap_ir = instruction;
  endtask

  task automatic tap_dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    if (tap_in_reset_state)
      tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shift(length, data_in, data_out, "Shift-DR");
    tap_in_reset_state = 1'b0;
  endtask

  // TRST falls and rises in the TCK-high phase with TMS high, so the next rising edge already sees the caller's TMS.
  task automatic tap_reset(input int low_cycles);
    @(posedge jtag_tck);
    #(TCK_PERIOD * 0.2);
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    repeat (low_cycles) begin
      @(posedge jtag_tck);
      if (jtag_tdo_en !== 1'b0)
        fail("jtag_tdo_en high during jtag_trst_n");
    end
    #(TCK_PERIOD * 0.25);
    jtag_trst_n = 1'b1;
    tap_in_reset_state = 1'b1;
    tap_ir = IR_IDCODE;
    bist_requested = 1'b0;
  endtask

  task automatic check_idcode();
    logic [63:0] value;
    tap_dr_scan(32, 64'(random32()), value);
    if (value[31:0] != IDCODE)
      fail($sformatf("IDCODE reads %08h", value[31:0]));
  endtask

  task automatic bist_request(input bit level);
    logic [63:0] value;
    if (tap_ir != IR_BIST_CTRL)
      tap_ir_scan(IR_BIST_CTRL);
    tap_dr_scan(1, 64'(level), value);
    if (value[0] != bist_requested)
      fail($sformatf("BIST_CTRL captured %0b, expected %0b", value[0], bist_requested));
    bist_requested = level;
  endtask

  task automatic bist_read(output logic [16:0] value);
    logic [63:0] shifted;
    if (tap_ir != IR_BIST_STATUS)
      tap_ir_scan(IR_BIST_STATUS);
    tap_dr_scan(17, 64'(random32()), shifted);
    value = shifted[16:0];
  endtask

  task automatic bist_expect_idle(input int scans, input string what);
    logic [16:0] value;
    for (int i = 0; i < scans; i++) begin
      bist_read(value);
      if (value[0])
        fail($sformatf("BIST done while %s (BIST_STATUS %05h)", what, value));
    end
  endtask

  task automatic bist_wait_result(input int scans, input logic [15:0] expected);
    logic [16:0] value;
    for (int i = 0; i < scans; i++) begin
      bist_read(value);
      if (value[0]) begin
        if (value[16:1] != expected)
          fail($sformatf("BIST fail bits %04h, expected %04h", value[16:1], expected));
        $display("tb: BIST done, fail bits %04h, at %0.1f ns", value[16:1], $realtime);
        return;
      end
    end
    fail($sformatf("BIST not done after %0d status scans", scans));
  endtask

  task automatic bist_wait_pass(input int scans);
    bist_wait_result(scans, 16'h0000);
  endtask

  // Fail bits of the wrappers that +dout_short names, in BIST_STATUS order from bit 1
  function automatic logic [15:0] shorted_macros();
    string wrappers[16] = '{
      "u_mem_win_h0_b0", "u_mem_win_h0_b1", "u_mem_win_h0_b2", "u_mem_luma_h0_r0",
      "u_mem_luma_h0_r1", "u_mem_chroma_h0_0", "u_mem_chroma_h0_1", "u_mem_gain_h0",
      "u_mem_win_h1_b0", "u_mem_win_h1_b1", "u_mem_win_h1_b2", "u_mem_luma_h1_r0",
      "u_mem_luma_h1_r1", "u_mem_chroma_h1_0", "u_mem_chroma_h1_1", "u_mem_gain_h1"};
    string shorts;
    string entry;
    string kind;
    int start;
    int colon;
    logic [15:0] found = '0;
    bit known;
    if (!$value$plusargs("dout_short=%s", shorts))
      return found;
    start = 0;
    for (int i = 0; i <= shorts.len(); i++) begin
      if (i == shorts.len() || shorts[i] == ",") begin
        entry = shorts.substr(start, i - 1);
        start = i + 1;
        colon = -1;
        for (int c = 0; c < entry.len(); c++)
          if (entry[c] == ":")
            colon = c;
        if (colon < 1)
          fail({"short not NAME:KIND: ", entry});
        kind = entry.substr(colon + 1, entry.len() - 1);
        if (!(kind inside {"and", "or", "and0", "and1", "or0", "or1"}))
          fail({"unknown short kind: ", entry});
        known = 1'b0;
        for (int k = 0; k < 16; k++) begin
          if (wrappers[k] == entry.substr(0, colon - 1)) begin
            found[k] = 1'b1;
            known = 1'b1;
          end
        end
        if (!known)
          fail({"no memory wrapper named in ", entry});
      end
    end
    return found;
  endfunction

  // Scans that pass through Pause and Exit2, and scans with no Shift state at all.
  task automatic tap_paused_scans();
    logic tdo;
    logic tdo_en;
    logic [31:0] value;
    logic [3:0] captured;
    logic [63:0] shifted;

    // IDCODE in two halves, Pause-DR between them and before Update-DR
    if (tap_ir != IR_IDCODE)
      tap_ir_scan(IR_IDCODE);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 15 || i == 31, 1'b0, tdo, tdo_en);
      if (tdo_en !== 1'b1)
        fail($sformatf("jtag_tdo_en low in Shift-DR after Pause-DR, bit %0d", i));
      value[i] = tdo;
      if (i == 15) begin
        tap_step(1'b0);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
      end
    end
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    if (value != IDCODE)
      fail($sformatf("IDCODE reads %08h across Pause-DR", value));

    // BYPASS loaded in two halves with Pause-IR between them and before Update-IR
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 1 || i == 3, IR_BYPASS[i], tdo, tdo_en);
      if (tdo_en !== 1'b1)
        fail($sformatf("jtag_tdo_en low in Shift-IR after Pause-IR, bit %0d", i));
      captured[i] = tdo;
      if (i == 1) begin
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
      end
    end
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    if (captured != IR_CAPTURE)
      fail($sformatf("IR capture %04b across Pause-IR", captured));
    tap_ir = IR_BYPASS;
    tap_dr_scan(8, 64'h96, shifted);
    if (shifted[7:0] != 8'h2C)
      fail($sformatf("BYPASS shifts %02h out for 96 in after a paused IR scan", shifted[7:0]));

    // Capture-IR straight to Update-IR loads the capture value 0101, an unlisted code that selects BYPASS
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_ir = IR_CAPTURE;
    tap_dr_scan(8, 64'h5A, shifted);
    if (shifted[7:0] != 8'hB4)
      fail($sformatf("instruction 0101 shifts %02h out for 5A in, expected BYPASS", shifted[7:0]));

    // Capture-DR straight to Update-DR leaves the BIST request as it was
    tap_ir_scan(IR_BIST_CTRL);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    bist_request(bist_requested);
    tap_ir_scan(IR_IDCODE);
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic send_all();
    source_limit = total_beats;
  endtask

  task automatic send_through(input int packet);
    source_limit = packet_first[packet] + packet_length[packet];
  endtask

  task automatic wait_accepted(input int beat);
    longint start;
    start = cycle;
    while (source_next <= beat) begin
      @(posedge clk);
      if (cycle - start > 200000)
        fail($sformatf("input beat %0d not accepted", beat));
    end
  endtask

  // Waits for output progress, and fails when no output beat moves for too long.
  task automatic wait_until_received(input int good, input int beat);
    longint idle;
    longint seen;
    idle = 0;
    seen = out_beats_total;
    while (!(good_received[good] || (out_good == good && out_beat >= beat))) begin
      @(posedge clk);
      if (good_lost[good])
        fail($sformatf("waited for tile %0d, which was lost", good));
      if (out_beats_total != seen) begin
        seen = out_beats_total;
        idle = 0;
      end
      else
        idle++;
      if (idle > 40000)
        fail($sformatf("no output beat for 40000 cycles while waiting for tile %0d beat %0d", good, beat));
    end
  endtask

  task automatic wait_tile(input int good);
    wait_until_received(good, TILE_BEATS);
  endtask

  task automatic drain();
    wait_accepted(total_beats - 1);
    for (int j = 0; j < good_count; j++)
      if (!good_lost[j])
        wait_tile(j);
    wait_cycles(3000);
    if (out_beat != 0)
      fail($sformatf("output packet unfinished at beat %0d", out_beat));
    if (m_axis_tvalid)
      fail("m_axis_tvalid high with no tile left");
    for (int j = 0; j < good_count; j++)
      if (!good_received[j] && !good_lost[j])
        fail($sformatf("tile %0d (tag %06h) never came out", j, good_tag[j]));
  endtask

  function automatic void require_distinct_sets();
    bit any;
    any = 1'b0;
    for (int j = 0; j < good_count; j++)
      any = any || sets_differ[j];
    if (!any)
      fail("case gives the same output for both sets, so the set switch cannot be checked");
  endfunction

  // Aims a frame so that its byte 6 is sampled a given number of clk cycles after the estimated start of a tile.
  task automatic wait_for_tile_time(input int good, input int tile_time);
    realtime target;
    target = first_beat_time[good] + (tile_time - FIRST_BEAT_LATENCY) * clk_period - 7 * RING_PERIOD;
    if ($realtime > target - RING_PERIOD)
      fail($sformatf("too late to aim at t = %0d of tile %0d", tile_time, good));
    #(target - RING_PERIOD - $realtime);
  endtask

  // START-UP
  task automatic start_up(input bit junk);
    // resets are low from 1 ns, with TMS high
    repeat (6) @(posedge ring_clk);
    #(RING_PERIOD * 0.25);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    core_reset_release();
    @(posedge jtag_tck);
    #(TCK_PERIOD * 0.25);
    jtag_trst_n = 1'b1;

    check_id();
    commit_set(0, junk);
    wait_status_bit(1, 1'b1, 20, "set applied after start-up");
    check_final_status();
    check_idcode();
  endtask

  // RUNS
  task automatic run_workload();
    int first;
    int last;
    longint interval;
    send_all();
    drain();
    check_final_status();

    if (good_count < 6)
      fail("workload needs at least 6 tiles");
    first = 2;
    last = good_count - 2;
    $display("FIGURE tile_cycles %0d", (first_beat_cycle[last] - first_beat_cycle[first]) / 64'(last - first));
    for (int j = first; j < last; j++) begin
      interval = first_beat_cycle[j + 1] - first_beat_cycle[j];
      if (interval != longint'(TILE_CYCLES))
        fail($sformatf("tiles %0d and %0d start %0d cycles apart, expected %0d", j, j + 1, interval, TILE_CYCLES));
    end
  endtask

  task automatic run_backpressure();
    sink_mode = READY_STALLS;
    sink_ready_percent = 60;
    sink_stall_per_mille = 2;
    sink_stall_min = 300;
    sink_stall_max = 2500;
    send_all();

    // long stalls placed while packets load
    wait_accepted(packet_first[1] + 200);
    sink_stall_left = 3000;
    wait_accepted(packet_first[3] + 900);
    sink_stall_left = 4000;

    drain();
    check_final_status();
    $display("tb: %0d cycles of output stall while the loader took beats", stall_load_cycles);
    if (stall_load_cycles < 1000)
      fail("backpressure stalls did not overlap the loading");
  endtask

  task automatic run_gaps();
    gap_percent = 30;
    long_gap_per_mille = 2;
    long_gap_min = 50;
    long_gap_max = 800;
    sink_mode = READY_RANDOM;
    sink_ready_percent = 85;
    send_all();
    drain();
    check_final_status();
  endtask

  task automatic run_malformed();
    logic [31:0] value;
    send_through(0);
    wait_tile(0);
    read_status(value);
    if (value[0])
      fail("packet error bit set before any malformed packet");

    send_all();
    wait_accepted(packet_first[1] + packet_length[1] - 1);
    wait_status_bit(0, 1'b1, 20, "after a packet with an early tlast");
    drain();
    check_final_status();

    // the sticky bit and the count clear with a core reset only
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    wait_cycles(200);
    check_final_status();
  endtask

  task automatic run_corners();
    logic [31:0] data_out;
    logic [7:0] status_out;
    logic [31:0] value;
    sink_mode = READY_RANDOM;
    sink_ready_percent = 80;
    send_all();

    // frames the node must pass unchanged
    ring_frame(CMD_WRITE, OTHER_NODE, REG_BLEND, 32'h1234_5678, 8'h5C, data_out, status_out);
    if (data_out != 32'h1234_5678 || status_out != 8'h5C)
      fail("frame for another node changed");
    ring_frame(8'h07, NODE, REG_BLEND, 32'h8765_4321, 8'hA0, data_out, status_out);
    if (data_out != 32'h8765_4321 || status_out != 8'hA0)
      fail("frame with an unknown command changed");

    // refused and missing registers
    ring_write(REG_ID, 32'hFFFF_FFFF, 1'b1);
    ring_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    ring_write(REG_MISSING, 32'h0000_0001, 1'b1);
    ring_read_checked(REG_MISSING, 1'b1, value);
    check_id();

    // a write cut short after byte 3 by a new frame has no effect, and both go out as they came
    for (int i = 0; i < 4; i++)
      ring_tx[i] = {i == 0, (i == 0) ? CMD_WRITE : (i == 1) ? NODE : (i == 2) ? REG_CORING : 8'h00};
    ring_tx[4] = {1'b1, CMD_READ};
    ring_tx[5] = {1'b0, NODE};
    ring_tx[6] = {1'b0, REG_CORING};
    for (int i = 7; i < 11; i++)
      ring_tx[i] = {1'b0, 8'hEE};
    ring_tx[11] = {1'b0, 8'h00};
    ring_transfer(12);
    for (int i = 0; i < 7; i++)
      if (ring_seen[i] != ring_tx[i])
        fail($sformatf("cut frame: byte %0d forwarded as %02h", i, ring_seen[i][7:0]));
    if (ring_seen[11][1:0] != 2'b01)
      fail("frame after a cut frame not served");
    value = {ring_seen[7][7:0], ring_seen[8][7:0], ring_seen[9][7:0], ring_seen[10][7:0]};
    if (value != (config_word(0, REG_CORING) & CORING_MASK))
      fail($sformatf("CORING reads %08h after a cut write frame", value));

    drain();
    check_final_status();
  endtask

  task automatic run_two_frames();
    logic [7:0] map [16][48];
    int first_frame [6];
    int second_frame [6];
    int firsts;
    int seconds;
    int tile_x;
    int tile_y;
    int map_x;
    int map_y;
    int changed;
    logic [63:0] word;
    firsts = 0;
    seconds = 0;
    for (int j = 0; j < good_count; j++) begin
      if (!packet_second[good_packet[j]] && firsts < 6)
        first_frame[firsts++] = j;
      else if (packet_second[good_packet[j]] && seconds < 6)
        second_frame[seconds++] = j;
    end
    if (firsts != 6 || seconds != 6 || good_count != 12)
      fail("two_frames needs 6 first-frame and 6 second-frame tiles");

    send_through(good_packet[second_frame[0]] - 1);
    for (int f = 0; f < 6; f++)
      wait_tile(first_frame[f]);

    // gain map of frame 1 from its output gain beats, tiles in raster order
    for (int f = 0; f < 6; f++) begin
      tile_x = f % 3;
      tile_y = f / 3;
      for (int cy = 0; cy < 8; cy++)
        for (int cx = 0; cx < 16; cx++)
          map[8 * tile_y + cy][16 * tile_x + cx] = out_gains[first_frame[f]][4 * (cy / 2) + 2 * (cy % 2) + cx / 8][8 * (cx % 8) +: 8];
    end

    // frame 2 gain windows, clamped at the map edges
    changed = 0;
    for (int f = 0; f < 6; f++) begin
      tile_x = f % 3;
      tile_y = f / 3;
      for (int b = 0; b < 30; b++) begin
        for (int i = 0; i < 8; i++) begin
          map_x = 16 * tile_x + 8 * (b % 3) + i - 4;
          map_y = 8 * tile_y + b / 3 - 1;
          map_x = map_x < 0 ? 0 : map_x > 47 ? 47 : map_x;
          map_y = map_y < 0 ? 0 : map_y > 15 ? 15 : map_y;
          word[8 * i +: 8] = map[map_y][map_x];
        end
        if (in_beats[packet_first[good_packet[second_frame[f]]] + GAIN_SECTION + b][63:0] != word)
          changed++;
        in_beats[packet_first[good_packet[second_frame[f]]] + GAIN_SECTION + b][63:0] = word;
      end
    end
    $display("tb: frame 2 gain sections built from frame 1 output, %0d of 180 beats differ from the case file", changed);

    send_all();
    drain();
    check_final_status();
  endtask

  task automatic run_ring_config();
    require_distinct_sets();
    send_all();

    // BLEND late in tile 1, TEXTURE and CORING after the start of tile 2
    wait_until_received(1, 1);
    wait_for_tile_time(1, 1700);
    ring_write(REG_BLEND, config_word(1, REG_BLEND), 1'b0);
    expect_register(REG_BLEND, config_word(1, REG_BLEND) & BLEND_MASK);
    wait_until_received(2, 1);
    ring_write(REG_TEXTURE, config_word(1, REG_TEXTURE), 1'b0);
    ring_write(REG_CORING, config_word(1, REG_CORING), 1'b0);
    expect_register(REG_TEXTURE, config_word(1, REG_TEXTURE) & TEXTURE_MASK);
    expect_register(REG_CORING, config_word(1, REG_CORING) & CORING_MASK);

    // commit aimed at slot 31 of tile 2
    set_switch_allowed = 1'b1;
    wait_for_tile_time(2, 2000);
    ring_write(REG_CTRL, 32'h1, 1'b0);
    $display("tb: commit written at about t = 2000 of tile 2 (%0.1f ns)", $realtime);
    wait_commit_taken();

    drain();
    check_final_status();
    for (int j = 0; j < 3; j++)
      if (good_set[j] == 1)
        fail($sformatf("tile %0d uses set 1 before the commit", j));
    if (first_set1_good != 3)
      fail($sformatf("first tile with set 1 is %0d, expected 3 (the tile after the commit in slot 31)", first_set1_good));
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] staged;
    logic [16:0] bist_status;
    send_through(4);

    // a staged CORING that is never committed, then a reset in mid-packet: the core must reload set 0
    wait_accepted(packet_first[2] + 600);
    staged = (config_word(0, REG_CORING) ^ 32'h0000_0154) | 32'h1;
    ring_write(REG_CORING, staged, 1'b0);
    core_reset_assert();

    // a staged write with data bit 0 set must not commit, which shows while the core cannot take a set
    ring_write(REG_CORING, staged ^ 32'h2, 1'b0);
    expect_register(REG_CTRL, 32'h0);
    ring_write(REG_CORING, staged, 1'b0);
    expect_register(REG_CORING, staged & CORING_MASK);
    core_reset_release();
    wait_tile(3);
    wait_tile(4);
    check_final_status();

    // reset in mid-BIST, with a commit written while the core is held, which locks the staged set
    bist_request(1'b1);
    wait_status_bit(3, 1'b1, 60, "BIST requested with the core idle");
    wait_cycles(500);
    core_reset_assert();
    ring_write(REG_CORING, config_word(0, REG_CORING), 1'b0);
    ring_write(REG_CTRL, 32'h1, 1'b0);
    expect_register(REG_CTRL, 32'h1);
    ring_write(REG_BLEND, 32'h0, 1'b1);
    ring_write(REG_CTRL, 32'h1, 1'b1);
    expect_register(REG_BLEND, config_word(0, REG_BLEND) & BLEND_MASK);
    core_reset_release();
    wait_commit_taken();
    bist_expect_idle(25, "the request stayed high across a core reset");
    read_status(value);
    if (value[3])
      fail("BIST running again after a core reset with the request still high");
    bist_request(1'b0);
    bist_read(bist_status);
    if (bist_status[0])
      fail("BIST done after the request fell");

    send_all();
    drain();
    check_final_status();
  endtask

  task automatic run_reset_ring();
    send_all();

    // ring reset after one commit
    wait_until_received(1, 1);
    ring_reset(5);
    expect_ring_defaults();
    wait_status_bit(1, 1'b1, 5, "set applied after a ring reset");

    // set 0 committed again and cut by a ring reset 0 to 3 cycles after the commit took effect
    for (int delay = 0; delay < 4; delay++) begin
      write_set(0, 1'b0);
      ring_commit_cut(delay);
      expect_ring_defaults();
    end

    // ring reset after two commits
    write_set(0, 1'b0);
    ring_write(REG_CTRL, 32'h1, 1'b0);
    wait_commit_taken();
    ring_write(REG_CTRL, 32'h1, 1'b0);
    wait_commit_taken();
    ring_reset(5);
    expect_ring_defaults();
    wait_status_bit(1, 1'b1, 5, "set applied after a ring reset");
    drain();
    check_final_status();
  endtask

  task automatic run_reset_tap();
    logic tdo;
    logic tdo_en;
    logic [63:0] value;
    logic [16:0] bist_status;
    send_through(1);

    // TRST in the middle of an IDCODE scan
    wait_accepted(packet_first[1] + 300);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 10; i++) begin
      tap_clock(1'b0, 1'b0, tdo, tdo_en);
      if (tdo_en !== 1'b1 || tdo !== IDCODE[i])
        fail($sformatf("IDCODE bit %0d reads %0b (tdo_en %0b)", i, tdo, tdo_en));
    end
    tap_reset(3);

    // straight from Test-Logic-Reset to Shift-IR, then BYPASS must be in effect
    tap_ir_scan(IR_BYPASS);
    tap_dr_scan(16, 64'hA5C3, value);
    if (value[15:0] != 16'h4B86)
      fail($sformatf("BYPASS shifts %04h out for A5C3 in", value[15:0]));
    tap_ir_scan(IR_IDCODE);
    check_idcode();
    tap_paused_scans();
    check_idcode();
    wait_tile(1);

    // TRST in mid-BIST: the BIST finishes, but its request and done fall
    bist_request(1'b1);
    wait_status_bit(3, 1'b1, 60, "BIST requested with the core idle");
    tap_reset(3);
    check_idcode();
    bist_read(bist_status);
    if (bist_status[0])
      fail("BIST done after TRST");
    bist_request(1'b0);
    wait_status_bit(3, 1'b0, 80, "BIST after TRST");
    bist_expect_idle(2, "the request fell with TRST");

    send_all();
    drain();
    check_final_status();
  endtask

  task automatic bist_from_idle(input logic [15:0] expected_fails);
    int falls;
    longint held;
    wait_cycles(200);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready is not high on an idle core");
    falls = ready_falls;
    bist_request(1'b1);
    wait (ready_falls == falls + 1 && ready_rise_cycle > ready_fall_cycle);
    held = ready_rise_cycle - ready_fall_cycle;
    $display("tb: BIST from an idle core held the input for %0d cycles", held);
    if (held != longint'(BIST_HOLD_CYCLES))
      fail($sformatf("BIST from an idle core held the input for %0d cycles, expected %0d", held, BIST_HOLD_CYCLES));
    bist_wait_result(10, expected_fails);
    bist_request(1'b0);
    bist_expect_idle(1, "the request fell");
  endtask

  task automatic run_bist();
    logic [31:0] value;
    longint output_end;
    int first;

    // request against a packet's first beat, packets 0 to 6
    bist_first_beat_sweep();

    // the sequence below takes packets 7 to 9
    first = 7;
    send_through(first);

    // BIST requested while the output is held
    wait_until_received(first, 300);
    sink_mode = READY_LOW;
    bist_request(1'b1);
    wait_cycles(2000);
    bist_request(1'b0);
    bist_expect_idle(1, "the request was withdrawn before the BIST could start");
    bist_request(1'b1);
    wait_cycles(8000);
    bist_expect_idle(2, "m_axis_tready is held low");
    read_status(value);
    if (value[3])
      fail("BIST running with the output FIFO not empty");
    sink_mode = READY_ALWAYS;
    wait_tile(first);
    wait_status_bit(3, 1'b1, 60, "BIST after the output drained");
    bist_wait_pass(40);
    bist_request(1'b0);
    bist_expect_idle(1, "the request fell");

    // BIST requested while a packet is stopped at beat 700
    source_pause = packet_first[first + 1] + 700;
    send_all();
    wait_accepted(packet_first[first + 1] + 699);
    bist_request(1'b1);
    wait_cycles(8000);
    bist_expect_idle(2, "an input packet is stopped at beat 700");
    read_status(value);
    if (value[3])
      fail("BIST running in the middle of an input packet");
    source_pause = -1;
    wait_tile(first + 1);
    output_end = last_beat_cycle[first + 1];
    bist_wait_pass(60);
    bist_request(1'b0);
    bist_expect_idle(1, "the request fell");

    // the next packet waits for the BIST
    wait_accepted(packet_first[first + 2]);
    $display("tb: packet %0d accepted %0d cycles after the last output beat of tile %0d", first + 2,
             packet_first_accept[first + 2] - output_end, first + 1);
    if (packet_first_accept[first + 2] - output_end < 64'(BIST_MIN_CYCLES))
      fail($sformatf("packet %0d accepted %0d cycles after tile %0d left, before a BIST could have run", first + 2,
                     packet_first_accept[first + 2] - output_end, first + 1));
    drain();

    // BIST from an idle core, timed at the input
    bist_from_idle(16'h0000);
    check_final_status();
  endtask

  task automatic run_bist_short();
    logic [15:0] shorted;
    logic [16:0] value;
    shorted = shorted_macros();
    if (shorted == 0)
      fail("no shorted macro given (+dout_short)");
    $display("tb: read data bits 0 and 1 shorted in the macros of fail bits %04h", shorted);

    bist_from_idle(shorted);
    bist_read(value);
    if (value != 0)
      fail($sformatf("BIST_STATUS reads %05h with done low", value));
    check_final_status();
  endtask

  // A packet's first beat is offered from the (offset + 1)-th clk edge after the TCK edge that
  // updates BIST_CTRL to 1, one offset per request, on an idle core. The input must be held
  // for the whole BIST, with the packet loaded either before that hold or after it.
  task automatic bist_first_beat_sweep();
    int packet;
    int holds;
    longint first_accept;
    longint last_accept;
    for (int offset = 0; offset <= 6; offset++) begin
      packet = offset;
      wait_cycles(200);
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready is not high on an idle core");
      holds = long_holds;
      bist_request(1'b1);
      wait_cycles(offset);
      send_through(packet);
      wait_accepted(packet_first[packet] + packet_length[packet] - 1);
      first_accept = packet_first_accept[packet];
      last_accept = packet_last_accept[packet];
      bist_wait_pass(80);
      bist_request(1'b0);
      bist_expect_idle(1, "the request fell");
      wait_tile(packet_good_index[packet]);
      wait_cycles(10);
      if (long_holds != holds + 1)
        fail($sformatf("offset %0d: %0d input holds of a BIST's length, expected 1", offset, long_holds - holds));
      if (!(last_accept < long_hold_fall || first_accept >= long_hold_rise))
        fail($sformatf("offset %0d: packet accepted in cycles %0d to %0d, inside the BIST's input hold %0d to %0d",
                       offset, first_accept, last_accept, long_hold_fall, long_hold_rise));
      $display("tb: offset %0d, packet accepted in cycles %0d to %0d, input held %0d to %0d", offset,
               first_accept, last_accept, long_hold_fall, long_hold_rise);
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.5;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("tb: seed %0d", seed);
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state ^ (32'(test_name[i]) << (8 * (i % 4)));
    if (random_state == 0)
      random_state = 32'h1;

    case (test_name)
      "backpressure": watchdog_ns = 2.5e6;
      "bist": watchdog_ns = 3.0e6;
      default: watchdog_ns = 1.0e6;
    endcase

    load_case();

    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    bench_started = 1'b1;
    start_up(test_name == "corners");

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "malformed": run_malformed();
      "corners": run_corners();
      "two_frames": run_two_frames();
      "ring_config": run_ring_config();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_tap": run_reset_tap();
      "bist": run_bist();
      "bist_short": run_bist_short();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("tb: %s done, %0d tiles checked, %0d cycles, %0.1f us", test_name, tiles_received, cycle, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
