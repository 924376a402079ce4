// Top level of the boonville-shp tile sharpener.
module boonville_shp #(
  parameter int SAD_COLUMNS = 9    // chosen for size at the first synthesis
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,

  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

  // RING NODE AND REGISTERS
  logic [7:0]  reg_number;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_exists;
  logic        reg_writable;
  logic        set_req;
  logic [52:0] set_held;
  logic        set_ack;
  logic        reload_req;
  logic        status_req;
  logic [19:0] status_held;
  logic        status_ack;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .reg_number     (reg_number),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_exists     (reg_exists),
    .reg_writable   (reg_writable)
  );

  config_regs #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_config_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .reg_number     (reg_number),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_exists     (reg_exists),
    .reg_writable   (reg_writable),
    .set_req        (set_req),
    .set_held       (set_held),
    .set_ack        (set_ack),
    .reload_req     (reload_req),
    .status_req     (status_req),
    .status_held    (status_held),
    .status_ack     (status_ack)
  );

  // APPLIED SET AND STATUS
  logic [13:0] blend_thr;
  logic [7:0]  blend_slope;
  logic [7:0]  tex_base;
  logic [7:0]  tex_slope;
  logic [14:0] core_thr;
  logic        set_valid;
  logic        packet_error;
  logic        tile_active;
  logic        bist_running;
  logic [15:0] tile_count;

  config_core u_config_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .set_req      (set_req),
    .set_held     (set_held),
    .set_ack      (set_ack),
    .reload_req   (reload_req),
    .blend_thr    (blend_thr),
    .blend_slope  (blend_slope),
    .tex_base     (tex_base),
    .tex_slope    (tex_slope),
    .core_thr     (core_thr),
    .set_valid    (set_valid),
    .packet_error (packet_error),
    .set_applied  (set_valid),
    .tile_active  (tile_active),
    .bist_running (bist_running),
    .tile_count   (tile_count),
    .status_req   (status_req),
    .status_held  (status_held),
    .status_ack   (status_ack)
  );

  // TAP AND MEMORY BIST
  logic        bist_request;
  logic        bist_done;
  logic        core_idle;
  logic        bist_hold;
  logic        bist_en;
  logic        bist_clear;
  logic [1:0]  bist_men;
  logic [1:0]  bist_men_gain;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic [1:0]  bist_compare;
  logic [1:0]  bist_compare_gain;
  logic [1:0]  bist_expect;
  logic [15:0] bist_fail;

  jtag_tap u_jtag_tap (
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .jtag_tdo_en  (jtag_tdo_en),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_request      (bist_request),
    .bist_done         (bist_done),
    .core_idle         (core_idle),
    .bist_hold         (bist_hold),
    .bist_running      (bist_running),
    .bist_en           (bist_en),
    .bist_clear        (bist_clear),
    .bist_men          (bist_men),
    .bist_men_gain     (bist_men_gain),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_compare      (bist_compare),
    .bist_compare_gain (bist_compare_gain),
    .bist_expect       (bist_expect)
  );

  // LOADER FLAGS AND WRITES
  logic        loader_idle;
  logic        tile_take;
  logic        search_release;
  logic        search_release_half;
  logic        picture_release;
  logic        picture_release_half;
  logic [1:0]  half_ready;
  logic [1:0]  search_free;
  logic [1:0]  picture_free;
  logic [22:0] tile_tag [2];
  logic [15:0] write_en;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  // ENABLE COPIES
  // The clock gates, the half bookkeeping and every macro have their own
  // copies of advance, loaded from the packer's next advance, so none of
  // them is one net across the die. A macro's A_BIST_EN is its own copy of
  // bist_en, one cycle behind it, and its capture enable follows that copy.
  // keep on the processes stops synthesis from merging the copies.
  localparam int GATES  = 5;
  localparam int MACROS = 16;

  logic              advance_next;
  logic              flag_advance;
  logic [GATES-1:0]  gate_enable;
  logic [MACROS-1:0] access_enable;
  logic [MACROS-1:0] capture_enable;
  logic [MACROS-1:0] macro_bist_en;

  (* keep *) always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      flag_advance <= 1'b1;
    else
      flag_advance <= advance_next;
  end

  for (genvar g = 0; g < GATES; g++) begin : gate_copy
    (* keep *) always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n)
        gate_enable[g] <= 1'b1;
      else
        gate_enable[g] <= advance_next;
    end
  end

  for (genvar k = 0; k < MACROS; k++) begin : macro_copy
    (* keep *) always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        access_enable[k]  <= 1'b1;
        capture_enable[k] <= 1'b1;
        macro_bist_en[k]  <= 1'b0;
      end else begin
        access_enable[k]  <= advance_next;
        capture_enable[k] <= advance_next || bist_en;
        macro_bist_en[k]  <= bist_en;
      end
    end
  end

  // ENGINE CLOCK
  logic timer_clk;
  logic matcher_clk;
  logic gain_clk;
  logic sharpener_clk;
  logic packer_clk;

  clock_gate u_gate_timer (
    .clk       (clk),
    .enable    (gate_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  clock_gate u_gate_matcher (
    .clk       (clk),
    .enable    (gate_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (matcher_clk)
  );

  clock_gate u_gate_gain (
    .clk       (clk),
    .enable    (gate_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  clock_gate u_gate_sharpener (
    .clk       (clk),
    .enable    (gate_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (sharpener_clk)
  );

  clock_gate u_gate_packer (
    .clk       (clk),
    .enable    (gate_enable[4]),
    .scan_en   (scan_en),
    .gated_clk (packer_clk)
  );

  // ENGINE TIMER AND TILE START
  logic [10:0] timer;
  logic        period_end;
  logic        tile_decide;
  logic        tile_next;
  logic        tile_half;
  logic        next_half;
  logic        tile_pending;
  logic        tile_start;
  logic        matching;
  logic        matching_half;
  logic        search_done;
  logic        search_done_half;

  assign period_end  = timer == 11'd2047;
  assign tile_decide = timer == 11'd1983 && half_ready[next_half] && set_valid;

  always_ff @(posedge timer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer            <= 11'd0;
      tile_next        <= 1'b0;
      tile_half        <= 1'b0;
      next_half        <= 1'b0;
      tile_pending     <= 1'b0;
      tile_start       <= 1'b0;
      matching         <= 1'b0;
      matching_half    <= 1'b0;
      search_done      <= 1'b0;
      search_done_half <= 1'b0;
    end else begin
      timer        <= timer + 11'd1;
      tile_next    <= tile_decide;
      tile_start   <= period_end && tile_pending;

      if (tile_decide) begin
        tile_half    <= next_half;
        next_half    <= !next_half;
        tile_pending <= 1'b1;
      end else if (period_end) begin
        tile_pending <= 1'b0;
      end

      // The matcher's last window read issues at t = 2039, so the window
      // banks of its half are released at the next period start.
      search_done      <= period_end && matching;
      search_done_half <= matching_half;
      if (period_end) begin
        matching      <= tile_pending;
        matching_half <= tile_half;
      end
    end
  end

  // CONFIGURATION COPIES PER HALF
  logic [13:0] blend_thr_copy   [2];
  logic [7:0]  blend_slope_copy [2];
  logic [7:0]  tex_base_copy    [2];
  logic [7:0]  tex_slope_copy   [2];
  logic [14:0] core_thr_copy    [2];

  always_ff @(posedge timer_clk) begin
    if (period_end && tile_pending) begin
      blend_thr_copy[tile_half]   <= blend_thr;
      blend_slope_copy[tile_half] <= blend_slope;
      tex_base_copy[tile_half]    <= tex_base;
      tex_slope_copy[tile_half]   <= tex_slope;
      core_thr_copy[tile_half]    <= core_thr;
    end
  end

  // HALF BOOKKEEPING
  // Engine pulses hold through a stall, so they count once, in the cycle
  // that advances.
  logic        picture_done;
  logic        packet_sent;
  logic        fifo_empty;
  logic [1:0]  tile_busy;

  assign tile_take            = tile_next && flag_advance;
  assign search_release       = search_done && flag_advance;
  assign search_release_half  = search_done_half;
  assign picture_release      = picture_done && flag_advance;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_busy            <= 2'b00;
      picture_release_half <= 1'b0;
      tile_count           <= 16'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (tile_take && tile_half == 1'(h))
          tile_busy[h] <= 1'b1;
        else if (picture_release && picture_release_half == 1'(h))
          tile_busy[h] <= 1'b0;
      end
      if (picture_release)
        picture_release_half <= !picture_release_half;
      if (packet_sent)
        tile_count <= tile_count + 16'd1;
    end
  end

  assign tile_active = tile_busy != 2'b00;
  assign core_idle   = loader_idle && search_free == 2'b11 && picture_free == 2'b11 && !tile_active && fifo_empty;

  // TILE LOADER
  tile_loader u_tile_loader (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .set_valid            (set_valid),
    .bist_hold            (bist_hold),
    .idle                 (loader_idle),
    .tile_take            (tile_take),
    .take_half            (tile_half),
    .search_release       (search_release),
    .search_release_half  (search_release_half),
    .picture_release      (picture_release),
    .picture_release_half (picture_release_half),
    .half_ready           (half_ready),
    .search_free          (search_free),
    .picture_free         (picture_free),
    .tile_tag             (tile_tag),
    .packet_error         (packet_error),
    .write_en             (write_en),
    .write_addr           (write_addr),
    .write_data           (write_data)
  );

  // MEMORY PORTS
  logic [15:0] macro_men;
  logic [15:0] macro_wen;
  logic [15:0] macro_ren;
  logic [7:0]  macro_addr [16];
  logic [63:0] macro_din  [16];
  logic [63:0] gain_bm_pin [2];
  logic [63:0] win_dout    [2][3];
  logic [63:0] luma_dout   [2][2];
  logic [47:0] chroma_dout [2][2];
  logic [63:0] gain_dout   [2];

  logic        win_ren;
  logic        win_half;
  logic [7:0]  win_addr [3];
  logic [1:0]  cache_req;
  logic [7:0]  cache_addr [2];
  logic        cache_half;
  logic [1:0]  cache_grant;
  logic        gain_men;
  logic        gain_wen;
  logic        gain_half;
  logic [5:0]  gain_addr;
  logic [63:0] gain_din;
  logic [63:0] gain_bm;
  logic [1:0]  luma_ren;
  logic [7:0]  luma_addr [2];
  logic        luma_half;
  logic [1:0]  chroma_ren;
  logic [7:0]  chroma_addr;
  logic        chroma_half;
  logic        sharp_gain_ren;
  logic [5:0]  sharp_gain_addr;
  logic        sharp_gain_half;
  logic        pack_gain_ren;
  logic [5:0]  pack_gain_addr;
  logic        pack_gain_half;

  logic [1:0]  luma_sharp   [2];
  logic [1:0]  luma_cache   [2];
  logic [1:0]  gain_unit_access;
  logic [1:0]  sharp_gain_access;
  logic [1:0]  pack_gain_access;
  logic [15:0] engine_access;

  // The block cache takes a luma macro in the cycles the sharpener leaves free.
  always_comb begin
    for (int r = 0; r < 2; r++)
      cache_grant[r] = cache_req[r] && !(luma_ren[r] && luma_half == cache_half);
  end

  // Loader writes and engine accesses never meet on one macro, because the
  // loader writes only released groups, so the loader simply wins the mux.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      // window banks
      for (int b = 0; b < 3; b++) begin
        engine_access[8*h+b] = win_ren && win_half == 1'(h);
        macro_addr[8*h+b]    = write_en[8*h+b] ? write_addr : win_addr[b];
      end

      // luma, sharpener first
      for (int r = 0; r < 2; r++) begin
        luma_sharp[h][r]       = luma_ren[r] && luma_half == 1'(h);
        luma_cache[h][r]       = cache_grant[r] && cache_half == 1'(h);
        engine_access[8*h+3+r] = luma_sharp[h][r] || luma_cache[h][r];
        if (write_en[8*h+3+r])
          macro_addr[8*h+3+r] = write_addr;
        else if (luma_sharp[h][r])
          macro_addr[8*h+3+r] = luma_addr[r];
        else
          macro_addr[8*h+3+r] = cache_addr[r];
      end

      // chroma
      for (int k = 0; k < 2; k++) begin
        engine_access[8*h+5+k] = chroma_ren[k] && chroma_half == 1'(h);
        macro_addr[8*h+5+k]    = write_en[8*h+5+k] ? write_addr : chroma_addr;
      end

      // gain, fixed slot cycles
      gain_unit_access[h]  = gain_men && gain_half == 1'(h);
      sharp_gain_access[h] = sharp_gain_ren && sharp_gain_half == 1'(h);
      pack_gain_access[h]  = pack_gain_ren && pack_gain_half == 1'(h);
      engine_access[8*h+7] = gain_unit_access[h] || sharp_gain_access[h] || pack_gain_access[h];
      if (write_en[8*h+7])
        macro_addr[8*h+7] = write_addr;
      else if (gain_unit_access[h])
        macro_addr[8*h+7] = {2'b00, gain_addr};
      else if (sharp_gain_access[h])
        macro_addr[8*h+7] = {2'b00, sharp_gain_addr};
      else
        macro_addr[8*h+7] = {2'b00, pack_gain_addr};

      for (int k = 0; k < 7; k++) begin
        macro_wen[8*h+k] = write_en[8*h+k];
        macro_ren[8*h+k] = !write_en[8*h+k];
        macro_din[8*h+k] = write_data;
      end
      macro_wen[8*h+7] = write_en[8*h+7] || (gain_unit_access[h] && gain_wen);
      macro_ren[8*h+7] = !macro_wen[8*h+7];
      macro_din[8*h+7] = write_en[8*h+7] ? write_data : gain_din;
      gain_bm_pin[h]   = write_en[8*h+7] ? {64{1'b1}} : gain_bm;
    end
  end

  assign macro_men = write_en | (engine_access & access_enable);

  // BLOCK MATCHER AND GAIN UNIT
  logic [5:0]        slot_cycle;
  logic              block_valid;
  logic              block_half;
  logic [2:0]        block_x;
  logic [1:0]        block_y;
  logic [63:0]       block_row;
  logic [63:0]       block_row_above;
  logic              row_sum_last;
  logic              match_valid;
  logic signed [4:0] match_dx;
  logic signed [2:0] match_dy;
  logic [13:0]       match_sad;

  block_matcher #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_block_matcher (
    .clk             (matcher_clk),
    .rst_n           (core_rst_n),
    .tile_next       (tile_next),
    .tile_half       (tile_half),
    .win_ren         (win_ren),
    .win_half        (win_half),
    .win_addr_b0     (win_addr[0]),
    .win_addr_b1     (win_addr[1]),
    .win_addr_b2     (win_addr[2]),
    .win_dout_h0_b0  (win_dout[0][0]),
    .win_dout_h0_b1  (win_dout[0][1]),
    .win_dout_h0_b2  (win_dout[0][2]),
    .win_dout_h1_b0  (win_dout[1][0]),
    .win_dout_h1_b1  (win_dout[1][1]),
    .win_dout_h1_b2  (win_dout[1][2]),
    .cache_req_r0    (cache_req[0]),
    .cache_req_r1    (cache_req[1]),
    .cache_addr_r0   (cache_addr[0]),
    .cache_addr_r1   (cache_addr[1]),
    .cache_half      (cache_half),
    .cache_grant_r0  (cache_grant[0]),
    .cache_grant_r1  (cache_grant[1]),
    .luma_dout_h0_r0 (luma_dout[0][0]),
    .luma_dout_h0_r1 (luma_dout[0][1]),
    .luma_dout_h1_r0 (luma_dout[1][0]),
    .luma_dout_h1_r1 (luma_dout[1][1]),
    .slot_cycle      (slot_cycle),
    .block_valid     (block_valid),
    .block_half      (block_half),
    .block_x         (block_x),
    .block_y         (block_y),
    .block_row       (block_row),
    .block_row_above (block_row_above),
    .row_sum_last    (row_sum_last),
    .match_valid     (match_valid),
    .match_dx        (match_dx),
    .match_dy        (match_dy),
    .match_sad       (match_sad)
  );

  gain_unit u_gain_unit (
    .clk             (gain_clk),
    .rst_n           (core_rst_n),
    .slot_cycle      (slot_cycle),
    .block_valid     (block_valid),
    .block_half      (block_half),
    .block_x         (block_x),
    .block_y         (block_y),
    .block_row       (block_row),
    .block_row_above (block_row_above),
    .row_sum_last    (row_sum_last),
    .match_valid     (match_valid),
    .match_dx        (match_dx),
    .match_dy        (match_dy),
    .match_sad       (match_sad),
    .blend_thr_h0    (blend_thr_copy[0]),
    .blend_thr_h1    (blend_thr_copy[1]),
    .blend_slope_h0  (blend_slope_copy[0]),
    .blend_slope_h1  (blend_slope_copy[1]),
    .tex_base_h0     (tex_base_copy[0]),
    .tex_base_h1     (tex_base_copy[1]),
    .tex_slope_h0    (tex_slope_copy[0]),
    .tex_slope_h1    (tex_slope_copy[1]),
    .gain_men        (gain_men),
    .gain_wen        (gain_wen),
    .gain_half       (gain_half),
    .gain_addr       (gain_addr),
    .gain_din        (gain_din),
    .gain_bm         (gain_bm),
    .gain_dout_h0    (gain_dout[0]),
    .gain_dout_h1    (gain_dout[1])
  );

  // SHARPENER AND OUTPUT PACKER
  logic       pixel_valid;
  logic       pixel_half;
  logic [9:0] pixel_luma;
  logic [9:0] pixel_chroma;

  sharpener u_sharpener (
    .clk              (sharpener_clk),
    .rst_n            (core_rst_n),
    .tile_start       (tile_start),
    .tile_half        (tile_half),
    .core_thr_h0      (core_thr_copy[0]),
    .core_thr_h1      (core_thr_copy[1]),
    .luma_ren_r0      (luma_ren[0]),
    .luma_ren_r1      (luma_ren[1]),
    .luma_addr_r0     (luma_addr[0]),
    .luma_addr_r1     (luma_addr[1]),
    .luma_half        (luma_half),
    .luma_dout_h0_r0  (luma_dout[0][0]),
    .luma_dout_h0_r1  (luma_dout[0][1]),
    .luma_dout_h1_r0  (luma_dout[1][0]),
    .luma_dout_h1_r1  (luma_dout[1][1]),
    .chroma_ren_0     (chroma_ren[0]),
    .chroma_ren_1     (chroma_ren[1]),
    .chroma_addr      (chroma_addr),
    .chroma_half      (chroma_half),
    .chroma_dout_h0_0 (chroma_dout[0][0]),
    .chroma_dout_h0_1 (chroma_dout[0][1]),
    .chroma_dout_h1_0 (chroma_dout[1][0]),
    .chroma_dout_h1_1 (chroma_dout[1][1]),
    .gain_ren         (sharp_gain_ren),
    .gain_addr        (sharp_gain_addr),
    .gain_half        (sharp_gain_half),
    .gain_dout_h0     (gain_dout[0]),
    .gain_dout_h1     (gain_dout[1]),
    .pixel_valid      (pixel_valid),
    .pixel_half       (pixel_half),
    .pixel_luma       (pixel_luma),
    .pixel_chroma     (pixel_chroma)
  );

  output_packer u_output_packer (
    .clk           (clk),
    .engine_clk    (packer_clk),
    .rst_n         (core_rst_n),
    .pixel_valid   (pixel_valid),
    .pixel_half    (pixel_half),
    .pixel_luma    (pixel_luma),
    .pixel_chroma  (pixel_chroma),
    .tile_tag_h0   (tile_tag[0]),
    .tile_tag_h1   (tile_tag[1]),
    .gain_ren      (pack_gain_ren),
    .gain_addr     (pack_gain_addr),
    .gain_half     (pack_gain_half),
    .gain_dout_h0  (gain_dout[0]),
    .gain_dout_h1  (gain_dout[1]),
    .picture_done  (picture_done),
    .advance_next  (advance_next),
    .fifo_empty    (fifo_empty),
    .packet_sent   (packet_sent),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // MEMORIES
  sram_256x64 u_mem_win_h0_b0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[0]),
    .wen          (macro_wen[0]),
    .ren          (macro_ren[0]),
    .addr         (macro_addr[0]),
    .din          (macro_din[0]),
    .capture_en   (capture_enable[0]),
    .dout         (win_dout[0][0]),
    .bist_en      (macro_bist_en[0]),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[0]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_256x64 u_mem_win_h0_b1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[1]),
    .wen          (macro_wen[1]),
    .ren          (macro_ren[1]),
    .addr         (macro_addr[1]),
    .din          (macro_din[1]),
    .capture_en   (capture_enable[1]),
    .dout         (win_dout[0][1]),
    .bist_en      (macro_bist_en[1]),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[0]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sram_256x64 u_mem_win_h0_b2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[2]),
    .wen          (macro_wen[2]),
    .ren          (macro_ren[2]),
    .addr         (macro_addr[2]),
    .din          (macro_din[2]),
    .capture_en   (capture_enable[2]),
    .dout         (win_dout[0][2]),
    .bist_en      (macro_bist_en[2]),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[0]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sram_256x64 u_mem_luma_h0_r0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[3]),
    .wen          (macro_wen[3]),
    .ren          (macro_ren[3]),
    .addr         (macro_addr[3]),
    .din          (macro_din[3]),
    .capture_en   (capture_enable[3]),
    .dout         (luma_dout[0][0]),
    .bist_en      (macro_bist_en[3]),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[0]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  sram_256x64 u_mem_luma_h0_r1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[4]),
    .wen          (macro_wen[4]),
    .ren          (macro_ren[4]),
    .addr         (macro_addr[4]),
    .din          (macro_din[4]),
    .capture_en   (capture_enable[4]),
    .dout         (luma_dout[0][1]),
    .bist_en      (macro_bist_en[4]),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[0]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  sram_256x48 u_mem_chroma_h0_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[5]),
    .wen          (macro_wen[5]),
    .ren          (macro_ren[5]),
    .addr         (macro_addr[5]),
    .din          (macro_din[5][47:0]),
    .capture_en   (capture_enable[5]),
    .dout         (chroma_dout[0][0]),
    .bist_en      (macro_bist_en[5]),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[0]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  sram_256x48 u_mem_chroma_h0_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[6]),
    .wen          (macro_wen[6]),
    .ren          (macro_ren[6]),
    .addr         (macro_addr[6]),
    .din          (macro_din[6][47:0]),
    .capture_en   (capture_enable[6]),
    .dout         (chroma_dout[0][1]),
    .bist_en      (macro_bist_en[6]),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[0]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  sram_64x64 u_mem_gain_h0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[7]),
    .wen          (macro_wen[7]),
    .ren          (macro_ren[7]),
    .addr         (macro_addr[7][5:0]),
    .din          (macro_din[7]),
    .bm           (gain_bm_pin[0]),
    .capture_en   (capture_enable[7]),
    .dout         (gain_dout[0]),
    .bist_en      (macro_bist_en[7]),
    .bist_men     (bist_men_gain[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare_gain[0]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

  sram_256x64 u_mem_win_h1_b0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[8]),
    .wen          (macro_wen[8]),
    .ren          (macro_ren[8]),
    .addr         (macro_addr[8]),
    .din          (macro_din[8]),
    .capture_en   (capture_enable[8]),
    .dout         (win_dout[1][0]),
    .bist_en      (macro_bist_en[8]),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[1]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

  sram_256x64 u_mem_win_h1_b1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[9]),
    .wen          (macro_wen[9]),
    .ren          (macro_ren[9]),
    .addr         (macro_addr[9]),
    .din          (macro_din[9]),
    .capture_en   (capture_enable[9]),
    .dout         (win_dout[1][1]),
    .bist_en      (macro_bist_en[9]),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[1]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[9])
  );

  sram_256x64 u_mem_win_h1_b2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[10]),
    .wen          (macro_wen[10]),
    .ren          (macro_ren[10]),
    .addr         (macro_addr[10]),
    .din          (macro_din[10]),
    .capture_en   (capture_enable[10]),
    .dout         (win_dout[1][2]),
    .bist_en      (macro_bist_en[10]),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[1]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[10])
  );

  sram_256x64 u_mem_luma_h1_r0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[11]),
    .wen          (macro_wen[11]),
    .ren          (macro_ren[11]),
    .addr         (macro_addr[11]),
    .din          (macro_din[11]),
    .capture_en   (capture_enable[11]),
    .dout         (luma_dout[1][0]),
    .bist_en      (macro_bist_en[11]),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[1]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[11])
  );

  sram_256x64 u_mem_luma_h1_r1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[12]),
    .wen          (macro_wen[12]),
    .ren          (macro_ren[12]),
    .addr         (macro_addr[12]),
    .din          (macro_din[12]),
    .capture_en   (capture_enable[12]),
    .dout         (luma_dout[1][1]),
    .bist_en      (macro_bist_en[12]),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[1]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[12])
  );

  sram_256x48 u_mem_chroma_h1_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[13]),
    .wen          (macro_wen[13]),
    .ren          (macro_ren[13]),
    .addr         (macro_addr[13]),
    .din          (macro_din[13][47:0]),
    .capture_en   (capture_enable[13]),
    .dout         (chroma_dout[1][0]),
    .bist_en      (macro_bist_en[13]),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[1]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[13])
  );

  sram_256x48 u_mem_chroma_h1_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[14]),
    .wen          (macro_wen[14]),
    .ren          (macro_ren[14]),
    .addr         (macro_addr[14]),
    .din          (macro_din[14][47:0]),
    .capture_en   (capture_enable[14]),
    .dout         (chroma_dout[1][1]),
    .bist_en      (macro_bist_en[14]),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare[1]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[14])
  );

  sram_64x64 u_mem_gain_h1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (macro_men[15]),
    .wen          (macro_wen[15]),
    .ren          (macro_ren[15]),
    .addr         (macro_addr[15][5:0]),
    .din          (macro_din[15]),
    .bm           (gain_bm_pin[1]),
    .capture_en   (capture_enable[15]),
    .dout         (gain_dout[1]),
    .bist_en      (macro_bist_en[15]),
    .bist_men     (bist_men_gain[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare_gain[1]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[15])
  );


  // ASSERTIONS
  logic [1:0] gain_port_shared;

  assign gain_port_shared = (gain_unit_access & sharp_gain_access) | (gain_unit_access & pack_gain_access) | (sharp_gain_access & pack_gain_access);

  always @(posedge clk) begin
    if (core_rst_n) begin
      gain_port_single: assert (gain_port_shared == 2'b00)
        else $error("boonville_shp: two engine units on one gain macro");
      loader_engine_apart: assert ((write_en & engine_access & access_enable) == 16'd0)
        else $error("boonville_shp: loader write and engine access on one macro");
    end
  end

  // SCAN
  assign scan_out = 8'h00;

endmodule
