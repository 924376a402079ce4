`timescale 1ns/1ps

module bist_tb;

  localparam real CLK_PERIOD = 7.5;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real RING_RELEASE_NS = 1010.0;
  localparam real CORE_RELEASE_NS = 1103.0;
  localparam real TAP_RELEASE_NS = 1237.0;
  localparam real BIST_WAIT_NS = 10240 * CLK_PERIOD;   // 2 backgrounds x 2 halves x 2,560 operation cycles
  localparam int STATUS_READS = 20;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;

  initial begin
    #1.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #11.9;
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  initial begin
    #(RING_RELEASE_NS) ring_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RELEASE_NS) rst_n = 1'b1;
  end

  // DUT
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;

  boonville_shp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .m_axis_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_in_first(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .ring_out_first(),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  // TAP MASTER
  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_step(input logic tms);
    logic tdo;
    tap_clock(tms, 1'b0, tdo);
  endtask

  task automatic tap_shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic ir_scan(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shift(4, 32'(instruction), captured);
    $display("BIST IR %04b captured %04b", instruction, captured[3:0]);
    if (captured[3:0] !== IR_CAPTURE)
      $display("BIST ERROR IR capture %04b, expected %04b", captured[3:0], IR_CAPTURE);
  endtask

  task automatic dr_scan(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shift(length, data_in, data_out);
  endtask

  // ACTIVITY DUMP
  // The window opens and closes a quarter period after a falling clk edge,
  // clear of both edges. It ends with $dumpoff because the run goes on to the
  // status reads; scripts/bist_netlist.py removes the x values $dumpoff writes.
  // Level 2 takes the cells' ports, which are what read_vcd maps to pins, and
  // leaves out the memory arrays inside the macro models.
  string activity_file;
  int activity_start;
  int activity_cycles;
  event bist_requested;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("activity_start=%d", activity_start)
          || !$value$plusargs("activity_cycles=%d", activity_cycles)) begin
        $display("BIST ERROR +activity without +activity_start and +activity_cycles");
      end else begin
        @(bist_requested);
        repeat (activity_start) @(negedge clk);
        #(CLK_PERIOD / 4.0);
        $dumpfile(activity_file);
        $dumpvars(2, dut);
        $display("ACTIVITY from %0.3f ns", $realtime);
        repeat (activity_cycles) @(negedge clk);
        #(CLK_PERIOD / 4.0);
        $dumpoff;
        $display("ACTIVITY to %0.3f ns", $realtime);
      end
    end
  end

  // SEQUENCE
  logic [31:0] value;
  logic done;

  initial begin
    #(TAP_RELEASE_NS) jtag_trst_n = 1'b1;
    repeat (4) @(posedge jtag_tck);
    tap_step(1'b0);

    ir_scan(IR_BIST_CTRL);
    dr_scan(1, 32'd1, value);
    $display("BIST request at %0.1f ns, BIST_CTRL captured %b", $realtime, value[0]);
    -> bist_requested;

    #(BIST_WAIT_NS);
    ir_scan(IR_BIST_STATUS);
    done = 1'b0;
    for (int read = 0; read < STATUS_READS && !done; read++) begin
      dr_scan(17, 32'd0, value);
      $display("BIST STATUS %017b at %0.1f ns", value[16:0], $realtime);
      done = value[0] === 1'b1;
    end
    $display("BIST END");
    $finish;
  end

endmodule
