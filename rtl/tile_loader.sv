// Input tile loader: skid buffer, section decoding and SRAM writes into the free half.
module tile_loader (
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // CONTROL
  input  logic        set_valid,        // core holds an applied set
  input  logic        bist_hold,        // stop at the next packet boundary
  output logic        idle,             // between packets, nothing buffered or in flight

  // HALF FLAGS
  input  logic        tile_take,        // tile start of take_half
  input  logic        take_half,
  input  logic        search_release,
  input  logic        search_release_half,
  input  logic        picture_release,
  input  logic        picture_release_half,
  output logic [1:0]  half_ready,       // complete good packet, tile not started
  output logic [1:0]  search_free,
  output logic [1:0]  picture_free,
  output logic [22:0] tile_tag [2],
  output logic        packet_error,     // sticky

  // SRAM WRITES
  output logic [15:0] write_en,         // one per macro, in fail bit order
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  localparam logic [1:0] WINDOW = 2'd0;
  localparam logic [1:0] GAIN   = 2'd1;
  localparam logic [1:0] LUMA   = 2'd2;
  localparam logic [1:0] CHROMA = 2'd3;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        in_packet;
  logic        accept;
  logic        head_take;
  logic        skid_valid_next;
  logic        in_packet_next;

  logic        discard;
  logic        load_half;
  logic        load_half_next;
  logic [1:0]  section;
  logic [5:0]  row;
  logic [3:0]  column;
  logic [1:0]  section_next;
  logic [5:0]  row_next;
  logic [3:0]  column_next;
  logic [3:0]  last_column;
  logic [5:0]  last_row;
  logic        row_end;
  logic        section_end;
  logic        final_beat;
  logic        tag_beat;
  logic        row_end_next;
  logic        section_end_next;
  logic        group_free;
  logic        group_free_next;
  logic [1:0]  search_free_next;
  logic [1:0]  picture_free_next;
  logic        write_beat;
  logic        packet_good;
  logic        packet_bad;
  logic        packet_end;
  logic [2:0]  target;
  logic [7:0]  address;
  logic [1:0]  window_bank;
  logic [1:0]  window_word;
  logic [4:0]  luma_pair;

  // INPUT SIDE
  assign accept = s_axis_tvalid && s_axis_tready;

  assign skid_valid_next = head_valid && !head_take && (skid_valid || accept);

  always_comb begin
    in_packet_next = in_packet;
    if (accept)
      in_packet_next = !s_axis_tlast;
  end

  // A pending BIST closes the input only at a packet boundary, so no packet is cut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      in_packet     <= 1'b0;
    end else begin
      s_axis_tready <= set_valid && !skid_valid_next && !(bist_hold && !in_packet_next);
      in_packet     <= in_packet_next;
    end
  end

  // SKID BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (!head_valid || head_take)
        head_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_take) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_last <= skid_last;
      end else begin
        head_data <= s_axis_tdata;
        head_last <= s_axis_tlast;
      end
    end
    if (head_valid && !head_take && !skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
    end
  end

  // SECTION POSITION
  // The position decodes and the free flag of the section's group are
  // registered from the next position, so the beat in the head register
  // meets only flops.
  assign head_take  = head_valid && (discard || group_free);
  assign write_beat = head_take && !discard;

  assign packet_good = write_beat && final_beat && head_last;
  assign packet_bad  = write_beat && (final_beat != head_last);
  assign packet_end  = write_beat && (final_beat || head_last);

  always_comb begin
    section_next = section;
    row_next     = row;
    column_next  = column;
    if (packet_end) begin
      section_next = WINDOW;
      row_next     = 6'd0;
      column_next  = 4'd0;
    end else if (write_beat) begin
      if (section_end) begin
        section_next = section + 2'd1;
        row_next     = 6'd0;
        column_next  = 4'd0;
      end else if (row_end) begin
        row_next    = row + 6'd1;
        column_next = 4'd0;
      end else begin
        column_next = column + 4'd1;
      end
    end
  end

  always_comb begin
    case (section_next)
      WINDOW: begin
        last_column = 4'd9;
        last_row    = 6'd37;
      end
      GAIN: begin
        last_column = 4'd2;
        last_row    = 6'd9;
      end
      LUMA: begin
        last_column = 4'd11;
        last_row    = 6'd35;
      end
      default: begin
        last_column = 4'd15;
        last_row    = 6'd31;
      end
    endcase
  end

  assign row_end_next     = column_next == last_column;
  assign section_end_next = row_end_next && row_next == last_row;
  assign load_half_next   = packet_good ? !load_half : load_half;
  assign group_free_next  = section_next == WINDOW ? search_free_next[load_half_next] : picture_free_next[load_half_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard     <= 1'b0;
      load_half   <= 1'b0;
      section     <= WINDOW;
      row         <= 6'd0;
      column      <= 4'd0;
      row_end     <= 1'b0;
      section_end <= 1'b0;
      final_beat  <= 1'b0;
      tag_beat    <= 1'b0;
      group_free  <= 1'b1;
    end else begin
      if (head_take && discard && head_last)
        discard <= 1'b0;
      else if (packet_bad && !head_last)
        discard <= 1'b1;

      load_half   <= load_half_next;
      section     <= section_next;
      row         <= row_next;
      column      <= column_next;
      row_end     <= row_end_next;
      section_end <= section_end_next;
      final_beat  <= section_end_next && section_next == CHROMA;
      tag_beat    <= section_next == CHROMA && row_next == 6'd0 && column_next == 4'd0;
      group_free  <= group_free_next;
    end
  end

  // WORD DECODE
  always_comb begin
    case (column)
      4'd0, 4'd3, 4'd6, 4'd9: window_bank = 2'd0;
      4'd1, 4'd4, 4'd7:       window_bank = 2'd1;
      default:                window_bank = 2'd2;
    endcase
  end

  always_comb begin
    case (column)
      4'd0, 4'd1, 4'd2: window_word = 2'd0;
      4'd3, 4'd4, 4'd5: window_word = 2'd1;
      4'd6, 4'd7, 4'd8: window_word = 2'd2;
      default:          window_word = 2'd3;
    endcase
  end

  assign luma_pair = row[5:1];

  always_comb begin
    case (section)
      WINDOW: begin
        target  = {1'b0, window_bank};
        address = {row, window_word};
      end
      GAIN: begin
        target  = 3'd7;
        address = {3'd0, row[3:0], 1'b0} + {4'd0, row[3:0]} + {4'd0, column};
      end
      LUMA: begin
        target  = 3'd3 + {2'b00, row[0]};
        address = {luma_pair, 3'b000} + {1'b0, luma_pair, 2'b00} + {4'd0, column};
      end
      default: begin
        target  = 3'd5 + {2'b00, row[0]};
        address = {row[4:1], column};
      end
    endcase
  end

  // SRAM WRITE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_en <= 16'd0;
    else if (write_beat)
      write_en <= 16'd1 << {load_half, target};
    else
      write_en <= 16'd0;
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      write_addr <= address;
      write_data <= head_data;
    end
  end

  // TILE TAGS
  always_ff @(posedge clk) begin
    if (write_beat && tag_beat)
      tile_tag[load_half] <= head_data[62:40];
  end

  // HALF FLAGS
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      search_free_next[h]  = search_free[h];
      picture_free_next[h] = picture_free[h];
      if (packet_good && load_half == 1'(h)) begin
        search_free_next[h]  = 1'b0;
        picture_free_next[h] = 1'b0;
      end else begin
        if (search_release && search_release_half == 1'(h))
          search_free_next[h] = 1'b1;
        if (picture_release && picture_release_half == 1'(h))
          picture_free_next[h] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_ready   <= 2'b00;
      search_free  <= 2'b11;
      picture_free <= 2'b11;
      packet_error <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (packet_good && load_half == 1'(h))
          half_ready[h] <= 1'b1;
        else if (tile_take && take_half == 1'(h))
          half_ready[h] <= 1'b0;
      end
      search_free  <= search_free_next;
      picture_free <= picture_free_next;
      if (packet_bad)
        packet_error <= 1'b1;
    end
  end

  // A beat accepted in this cycle counts as busy: the BIST controller leaves
  // PENDING on idle in the same edge that takes the beat.
  assign idle = !in_packet && !accept && !head_valid && !skid_valid && write_en == 16'd0;

endmodule
