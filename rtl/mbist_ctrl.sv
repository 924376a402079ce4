// March C- memory BIST sequencer for the two halves' macros.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // request and result
  input  logic       bist_request,
  output logic       bist_done,
  input  logic       core_idle,
  output logic       bist_hold,
  output logic       bist_running,

  // wrapper BIST inputs
  output logic       bist_en,
  output logic       bist_clear,
  output logic [1:0] bist_men,
  output logic [1:0] bist_men_gain,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic [1:0] bist_pattern,
  output logic [1:0] bist_compare,
  output logic [1:0] bist_compare_gain,
  output logic [1:0] bist_expect
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    ENTRY,
    RUN,
    DRAIN,
    EXIT
  } bist_state_t;

  bist_state_t state;
  logic        request_synced;
  logic        armed;          // request seen low since the core reset
  logic        half;
  logic        background;     // 0 solid, 1 alternating
  logic [2:0]  element;        // March C- element 0..5
  logic        second_op;      // write after read at one address
  logic [1:0]  wait_count;
  logic        issue;
  logic        issue_write;
  logic        descending;
  logic        two_ops;
  logic        last_addr;
  logic        step_addr;
  logic        last_pass;
  logic        finish;
  logic        read_valid;
  logic        read_half;
  logic        read_gain;
  logic [1:0]  read_expect;

  // REQUEST
  // The synchroniser resets high, so a request left high across a core
  // reset is never mistaken for a request seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_synced) begin
      armed <= 1'b1;
    end
  end

  assign finish = state == EXIT && wait_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= request_synced && (bist_done || finish);
    end
  end

  // SEQUENCE
  assign issue       = state == RUN;
  assign two_ops     = element != 3'd0 && element != 3'd5;
  assign descending  = element == 3'd3 || element == 3'd4;
  assign last_addr   = descending ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign step_addr   = !two_ops || second_op;
  assign issue_write = element == 3'd0 || second_op;
  assign last_pass   = half && background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 2'd0;
      bist_en    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (armed && request_synced && !bist_done) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (!request_synced) begin
            state <= IDLE;
          end else if (core_idle) begin
            state      <= ENTRY;
            wait_count <= 2'd1;
            bist_en    <= 1'b1;
          end
        end
        // The macros see bist_en through copies one cycle behind it, so
        // the accesses start one cycle later.
        ENTRY: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (step_addr && last_addr && element == 3'd5 && last_pass) begin
            state      <= DRAIN;
            wait_count <= 2'd1;
          end
        end
        // Two cycles for the last compare, then one quiet cycle before the
        // macros' copies of bist_en fall, then two more before the stream is
        // released. bist_en itself falls one cycle ahead of its copies.
        DRAIN: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state      <= EXIT;
            wait_count <= 2'd2;
            bist_en    <= 1'b0;
          end
        end
        EXIT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ADDRESS, ELEMENT AND PASS
  // Element ends at 255 -> 0 and 0 -> 255 wrap through the address step, and
  // the ends where the next element starts at the same address hold it. The
  // passes run half 0 and half 1 with the solid background, then both again
  // with the alternating one. The last step of the last pass wraps every
  // counter back to its start value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 1'b0;
      half       <= 1'b0;
      element    <= 3'd0;
      second_op  <= 1'b0;
      bist_addr  <= 8'd0;
    end else if (issue) begin
      second_op <= two_ops && !second_op;
      if (step_addr) begin
        if (!(last_addr && (element == 3'd2 || element == 3'd4))) begin
          bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
        end
        if (last_addr) begin
          element <= element == 3'd5 ? 3'd0 : element + 3'd1;
          if (element == 3'd5) begin
            half <= !half;
            if (half) begin
              background <= !background;
            end
          end
        end
      end
    end
  end

  // ISSUE
  // Pattern and expected bit 0 go to the even data bits, bit 1 to the odd ones.
  assign bist_men[0]      = issue && !half;
  assign bist_men[1]      = issue && half;
  assign bist_men_gain[0] = issue && !half && bist_addr[7:6] == 2'b00;
  assign bist_men_gain[1] = issue && half && bist_addr[7:6] == 2'b00;
  assign bist_wen         = issue && issue_write;
  assign bist_ren         = issue && !issue_write;
  assign bist_pattern     = {element[0] ^ background, element[0]};
  assign bist_clear       = state == ENTRY && wait_count == 2'd0;
  assign bist_running     = bist_en;
  assign bist_hold        = state != IDLE;

  // COMPARE TIMING
  // The wrappers' capture register holds a read from the second cycle after
  // its issue, so the compare strobe and the expected value are delayed twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid        <= 1'b0;
      read_half         <= 1'b0;
      read_gain         <= 1'b0;
      read_expect       <= 2'b00;
      bist_compare      <= 2'b00;
      bist_compare_gain <= 2'b00;
      bist_expect       <= 2'b00;
    end else begin
      read_valid        <= bist_ren;
      read_half         <= half;
      read_gain         <= bist_addr[7:6] == 2'b00;
      read_expect       <= ~bist_pattern;
      bist_compare[0]   <= read_valid && !read_half;
      bist_compare[1]   <= read_valid && read_half;
      bist_compare_gain <= {read_valid && read_half && read_gain, read_valid && !read_half && read_gain};
      bist_expect       <= read_expect;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n && bist_en != $past(bist_en)) begin
      bist_en_margin: assert (!issue && !$past(issue));
    end
  end

endmodule
