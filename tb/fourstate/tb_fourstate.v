// Four-state start-up run: no unknown control value once a domain leaves reset
`timescale 1ps/1ps

module tb_fourstate;

  localparam REF_HALF    = 12500;
  localparam BIT_PERIOD  = 2083;
  localparam FIRST_EDGE  = 100000;
  localparam MIN_STARTS  = 3;

  // pins
  reg         ref_clk_p  = 1'b0;
  reg         fast_cmd_p = 1'b0;
  reg  [23:0] rx_data_p  = 24'd0;
  wire [10:0] tx_data_p;
  wire        tx_clk_p;
  reg         usb_clk    = 1'b0;
  wire [7:0]  usb_data;
  reg         usb_rxf_n  = 1'b1;
  reg         usb_txe_n  = 1'b1;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_siwu_n;

  fjord_tpg_top dut (
    .ref_clk_p  (ref_clk_p),
    .fast_cmd_p (fast_cmd_p),
    .rx_data_p  (rx_data_p),
    .tx_data_p  (tx_data_p),
    .tx_clk_p   (tx_clk_p),
    .usb_clk    (usb_clk),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n)
  );

  // The bridge chip drives the data lines only while OE# is low
  assign usb_data = (usb_oe_n === 1'b0) ? 8'h00 : 8'hzz;

  // results
  integer passed = 0;
  integer failed = 0;
  reg     done   = 1'b0;
  integer crossings;

  // Clocks. The reference starts after a quiet time, so the image sits in its
  // configured state first, as a device does when configuration ends.
  initial begin
    #(FIRST_EDGE);
    forever #(REF_HALF) ref_clk_p = ~ref_clk_p;
  end

  always #8333 usb_clk = ~usb_clk;

  // Each rx pair takes one bit of a PRBS-15 register stepped at 480 Mb/s
  reg [14:0] prbs = 15'h7fff;

  initial begin
    #(FIRST_EDGE);
    forever begin
      #(BIT_PERIOD);
      prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
      rx_data_p = {prbs[8:0], prbs};
    end
  end

  // Fast commands: idle words from the first reference edge, one crossing
  // zero after the decoder has had time to align
  localparam [9:0] IDLE = 10'h280;
  localparam [9:0] CROSSING_ZERO = 10'h281;
  integer word_index;
  integer bit_index;
  reg [9:0] word;

  initial begin
    @(posedge ref_clk_p);
    for (word_index = 0; 1; word_index = word_index + 1) begin
      word = (word_index == 30) ? CROSSING_ZERO : IDLE;
      for (bit_index = 9; bit_index >= 0; bit_index = bit_index - 1) begin
        #1000 fast_cmd_p = word[bit_index];
        @(posedge ref_clk_p);
      end
    end
  end

  // Domain releases
  wire ref_clk  = ref_clk_p;
  wire rx_left_clk  = dut.\clocks.rx_left_sclk ;
  wire rx_right_clk = dut.\clocks.rx_right_sclk ;
  wire core_clk = dut.\clocks.core_clk ;
  wire tx_clk   = dut.\clocks.tx_sclk ;
  wire tx_eclk  = dut.\clocks.tx_eclk ;

  reg configured = 1'b0;
  reg ref_released = 1'b0;
  reg rx_left_released = 1'b0;
  reg rx_right_released = 1'b0;
  reg core_released = 1'b0;
  reg tx_released = 1'b0;
  reg host_released = 1'b0;
  integer ref_edges = 0;

  always @(posedge ref_clk) begin
    ref_edges = ref_edges + 1;
    if (ref_edges == 3)
      configured <= 1'b1;
    if (dut.\clocks.ref_reset  === 1'b0 && !ref_released) begin
      ref_released <= 1'b1;
      $display("tb_fourstate: ref domain released at %0t ps", $time);
    end
  end

  always @(posedge rx_left_clk)
    if (dut.\clocks.rx_left_reset  === 1'b0 && !rx_left_released) begin
      rx_left_released <= 1'b1;
      $display("tb_fourstate: rx left domain released at %0t ps", $time);
    end

  always @(posedge rx_right_clk)
    if (dut.\clocks.rx_right_reset  === 1'b0 && !rx_right_released) begin
      rx_right_released <= 1'b1;
      $display("tb_fourstate: rx right domain released at %0t ps", $time);
    end

  always @(posedge core_clk)
    if (dut.\clocks.core_reset  === 1'b0 && !core_released) begin
      core_released <= 1'b1;
      $display("tb_fourstate: core domain released at %0t ps", $time);
    end

  always @(posedge tx_clk)
    if (dut.\clocks.tx_reset  === 1'b0 && !tx_released) begin
      tx_released <= 1'b1;
      $display("tb_fourstate: tx domain released at %0t ps", $time);
    end

  // The host reset has no load until the bridge is built, so synthesis
  // removes it, and the host pins are checked from configuration on.
  always @(posedge usb_clk)
    if (configured && !host_released)
      host_released <= 1'b1;

  // Clock block, power-on initialised, checked from the third reference edge
  fourstate_probe #(.NAME("clocks.power_on_reset")) p_power_on (ref_clk, configured, 1'b1, dut.\clocks.power_on_reset , done);
  fourstate_probe #(.NAME("clocks.ref_reset")) p_ref_reset (ref_clk, configured, 1'b1, dut.\clocks.ref_reset , done);
  fourstate_probe #(.NAME("clocks.rx_left_reset")) p_rx_left_reset (ref_clk, configured, 1'b1, dut.\clocks.rx_left_reset , done);
  fourstate_probe #(.NAME("clocks.rx_right_reset")) p_rx_right_reset (ref_clk, configured, 1'b1, dut.\clocks.rx_right_reset , done);
  fourstate_probe #(.NAME("clocks.core_reset")) p_core_reset (ref_clk, configured, 1'b1, dut.\clocks.core_reset , done);
  fourstate_probe #(.NAME("clocks.tx_reset")) p_tx_reset (ref_clk, configured, 1'b1, dut.\clocks.tx_reset , done);
  fourstate_probe #(.NAME("clocks.left_pll_locked")) p_left_lock (ref_clk, configured, 1'b1, dut.\clocks.left_pll_locked , done);
  fourstate_probe #(.NAME("clocks.right_pll_locked")) p_right_lock (ref_clk, configured, 1'b1, dut.\clocks.right_pll_locked , done);
  fourstate_probe #(.NAME("clocks.tx_pll_locked")) p_tx_lock (ref_clk, configured, 1'b1, dut.\clocks.tx_pll_locked , done);
  fourstate_probe #(.NAME("clocks.rx_left_gearing_reset")) p_left_gearing_reset (ref_clk, configured, 1'b1, dut.\clocks.rx_left_gearing_reset , done);
  fourstate_probe #(.NAME("clocks.rx_right_gearing_reset")) p_right_gearing_reset (ref_clk, configured, 1'b1, dut.\clocks.rx_right_gearing_reset , done);
  fourstate_probe #(.NAME("clocks.tx_gearing_reset")) p_tx_gearing_reset (ref_clk, configured, 1'b1, dut.\clocks.tx_gearing_reset , done);
  fourstate_probe #(.NAME("clocks.rx_left_gearing_ready")) p_left_gearing_ready (ref_clk, configured, 1'b1, dut.\clocks.rx_left_gearing_ready , done);
  fourstate_probe #(.NAME("clocks.rx_right_gearing_ready")) p_right_gearing_ready (ref_clk, configured, 1'b1, dut.\clocks.rx_right_gearing_ready , done);
  fourstate_probe #(.NAME("clocks.tx_gearing_ready")) p_tx_gearing_ready (ref_clk, configured, 1'b1, dut.\clocks.tx_gearing_ready , done);

  // Reference domain
  fourstate_probe #(.NAME("timing.strobe")) p_ref_strobe (ref_clk, ref_released, 1'b1, dut.\timing.strobe , done);
  fourstate_probe #(.NAME("timing.phase"), .WIDTH(4)) p_ref_phase (ref_clk, ref_released, 1'b1, dut.\timing.phase , done);
  fourstate_probe #(.NAME("timing.aligned")) p_ref_aligned (ref_clk, ref_released, 1'b1, dut.\timing.aligned , done);
  fourstate_probe #(.NAME("timing.link_reset")) p_ref_link_reset (ref_clk, ref_released, 1'b1, dut.\timing.link_reset , done);

  // rx domains
  fourstate_probe #(.NAME("rx[0].timer.strobe_edge")) p_left_start (rx_left_clk, rx_left_released, 1'b1, dut.\rx[0].receivers.links.timer.strobe_edge , done);
  fourstate_probe #(.NAME("rx[0].timer.synced")) p_left_synced (rx_left_clk, rx_left_released, 1'b1, dut.\rx[0].receivers.links.timer.synced , done);
  fourstate_probe #(.NAME("rx[0].timer.link_reset")) p_left_link_reset (rx_left_clk, rx_left_released, 1'b1, dut.\rx[0].receivers.links.timer.link_reset , done);
  fourstate_probe #(.NAME("rx[0].links.pair_locked"), .WIDTH(12)) p_left_pairs (rx_left_clk, rx_left_released, 1'b1, dut.\rx[0].receivers.links.pair_locked , done);
  fourstate_probe #(.NAME("rx[0].links.slot_write_enable"), .WIDTH(4)) p_left_write (rx_left_clk, rx_left_released, 1'b1, dut.\rx[0].receivers.links.slot_write_enable , done);
  fourstate_probe #(.NAME("rx[1].timer.strobe_edge")) p_right_start (rx_right_clk, rx_right_released, 1'b1, dut.\rx[1].receivers.links.timer.strobe_edge , done);
  fourstate_probe #(.NAME("rx[1].timer.synced")) p_right_synced (rx_right_clk, rx_right_released, 1'b1, dut.\rx[1].receivers.links.timer.synced , done);
  fourstate_probe #(.NAME("rx[1].timer.link_reset")) p_right_link_reset (rx_right_clk, rx_right_released, 1'b1, dut.\rx[1].receivers.links.timer.link_reset , done);
  fourstate_probe #(.NAME("rx[1].links.pair_locked"), .WIDTH(12)) p_right_pairs (rx_right_clk, rx_right_released, 1'b1, dut.\rx[1].receivers.links.pair_locked , done);
  fourstate_probe #(.NAME("rx[1].links.slot_write_enable"), .WIDTH(4)) p_right_write (rx_right_clk, rx_right_released, 1'b1, dut.\rx[1].receivers.links.slot_write_enable , done);

  // Core domain
  fourstate_probe #(.NAME("core.timer.strobe_edge")) p_core_strobe (core_clk, core_released, 1'b1, dut.\core.timer.strobe_edge , done);
  fourstate_probe #(.NAME("core.crossing_start")) p_core_start (core_clk, core_released, 1'b1, dut.\core.crossing_start , done);
  fourstate_probe #(.NAME("core.synced")) p_core_synced (core_clk, core_released, 1'b1, dut.\core.synced , done);
  fourstate_probe #(.NAME("core.tables_loaded")) p_core_loaded (core_clk, core_released, 1'b1, dut.\core.tables_loaded , done);
  fourstate_probe #(.NAME("core.tables_ready")) p_core_ready (core_clk, core_released, 1'b1, dut.\core.tables_ready , done);
  fourstate_probe #(.NAME("core.run_crossing")) p_core_run (core_clk, core_released, 1'b1, dut.\core.run_crossing , done);
  fourstate_probe #(.NAME("core.slot_read_enable"), .WIDTH(8)) p_core_read (core_clk, core_released, 1'b1, dut.\core.slot_read_enable , done);
  fourstate_probe #(.NAME("core.reader_first"), .WIDTH(8)) p_core_reader_first (core_clk, core_released, 1'b1, dut.\core.reader_first , done);
  fourstate_probe #(.NAME("core.decode_first"), .WIDTH(8)) p_core_decode_first (core_clk, core_released, 1'b1, dut.\core.decode_first , done);
  fourstate_probe #(.NAME("core.sort_first"), .WIDTH(8)) p_core_sort_first (core_clk, core_released, 1'b1, dut.\core.sort_first , done);
  fourstate_probe #(.NAME("core.lanes[0].stitch.first_out")) p_core_stitch_first (core_clk, core_released, 1'b1, dut.\core.lanes[0].stitch.first_out , done);
  fourstate_probe #(.NAME("core.seeds_first")) p_core_seeds_first (core_clk, core_released, 1'b1, dut.\core.seeds_first , done);
  fourstate_probe #(.NAME("core.clusters_first")) p_core_clusters_first (core_clk, core_released, 1'b1, dut.\core.clusters_first , done);

  // Lane valid flags travel with their data and have no reset, so each is
  // checked at the first beat of its crossing, where it is used. Only lane 0
  // of the stitching drives its first flag, the others have no load.
  fourstate_probe #(.NAME("core.reader_valid at first"), .WIDTH(8)) p_core_reader_valid (core_clk, core_released, dut.\core.lanes[0].reader.first_out , dut.\core.reader_valid , done);
  fourstate_probe #(.NAME("core.decode_valid at first"), .WIDTH(8)) p_core_decode_valid (core_clk, core_released, dut.\core.lanes[0].decode.first_out , dut.\core.decode_valid , done);
  fourstate_probe #(.NAME("core.stitch_valid at first"), .WIDTH(8)) p_core_stitch_valid (core_clk, core_released, dut.\core.lanes[0].stitch.first_out , dut.\core.stitch_valid , done);
  fourstate_probe #(.NAME("core.seed_valid at first"), .WIDTH(8)) p_core_seed_valid (core_clk, core_released, dut.\core.seeds_first , dut.\core.seed_valid , done);
  fourstate_probe #(.NAME("core.cluster_valid at first"), .WIDTH(8)) p_core_cluster_valid (core_clk, core_released, dut.\core.clusters_first , dut.\core.cluster_valid , done);
  fourstate_probe #(.NAME("core.out_write_enable")) p_core_write (core_clk, core_released, 1'b1, dut.\core.out_write_enable , done);
  fourstate_probe #(.NAME("core.active_version")) p_core_version (core_clk, core_released, 1'b1, dut.\core.active_version , done);

  // tx domain and its pins, the pins on both edge-clock edges
  fourstate_probe #(.NAME("tx_timer.strobe_edge")) p_tx_strobe (tx_clk, tx_released, 1'b1, dut.\tx_timer.strobe_edge , done);
  fourstate_probe #(.NAME("tx_timer.synced")) p_tx_synced (tx_clk, tx_released, 1'b1, dut.\tx_timer.synced , done);
  fourstate_probe #(.NAME("framer.phase"), .WIDTH(5)) p_tx_phase (tx_clk, tx_released, 1'b1, dut.\framer.phase , done);
  fourstate_probe #(.NAME("framer.tag_read")) p_tx_tag_read (tx_clk, tx_released, 1'b1, dut.\framer.tag_read , done);
  fourstate_probe #(.NAME("framer.sending")) p_tx_sending (tx_clk, tx_released, 1'b1, dut.\framer.sending , done);
  fourstate_probe #(.NAME("framer.read_enable")) p_tx_read_enable (tx_clk, tx_released, 1'b1, dut.\framer.read_enable , done);
  fourstate_probe #(.NAME("tx_data_p rising"), .WIDTH(11)) p_tx_data_rise (tx_eclk, tx_released, 1'b1, tx_data_p, done);
  fourstate_probe #(.NAME("tx_data_p falling"), .WIDTH(11)) p_tx_data_fall (~tx_eclk, tx_released, 1'b1, tx_data_p, done);
  fourstate_probe #(.NAME("tx_clk_p rising")) p_tx_clock_rise (tx_eclk, tx_released, 1'b1, tx_clk_p, done);
  fourstate_probe #(.NAME("tx_clk_p falling")) p_tx_clock_fall (~tx_eclk, tx_released, 1'b1, tx_clk_p, done);

  // Host pins. The data lines are released while OE# is high, so Z is their
  // expected state and only X is an error there.
  fourstate_probe #(.NAME("usb_rd_n")) p_usb_rd (usb_clk, host_released, 1'b1, usb_rd_n, done);
  fourstate_probe #(.NAME("usb_wr_n")) p_usb_wr (usb_clk, host_released, 1'b1, usb_wr_n, done);
  fourstate_probe #(.NAME("usb_oe_n")) p_usb_oe (usb_clk, host_released, 1'b1, usb_oe_n, done);
  fourstate_probe #(.NAME("usb_siwu_n")) p_usb_siwu (usb_clk, host_released, 1'b1, usb_siwu_n, done);
  fourstate_probe #(.NAME("usb_data"), .WIDTH(8), .ALLOW_Z(1)) p_usb_data (usb_clk, host_released, 1'b1, usb_data, done);

  // Crossing starts seen after each release
  integer left_starts = 0;
  integer right_starts = 0;
  integer core_starts = 0;
  integer tx_starts = 0;

  always @(posedge rx_left_clk)
    if (rx_left_released && dut.\rx[0].receivers.links.timer.strobe_edge  === 1'b1)
      left_starts = left_starts + 1;

  always @(posedge rx_right_clk)
    if (rx_right_released && dut.\rx[1].receivers.links.timer.strobe_edge  === 1'b1)
      right_starts = right_starts + 1;

  always @(posedge core_clk)
    if (core_released && dut.\core.crossing_start  === 1'b1)
      core_starts = core_starts + 1;

  always @(posedge tx_clk)
    if (tx_released && dut.\tx_timer.strobe_edge  === 1'b1)
      tx_starts = tx_starts + 1;

  task expect_true(input ok, input [8*64-1:0] what);
    if (ok)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0s", what);
    end
  endtask

  // main
  initial begin
    if (!$value$plusargs("crossings=%d", crossings))
      crossings = 100;
    #(FIRST_EDGE + crossings * 250000);
    done = 1'b1;
    #1;

    expect_true(ref_released, "ref domain never left reset");
    expect_true(rx_left_released, "rx left domain never left reset");
    expect_true(rx_right_released, "rx right domain never left reset");
    expect_true(core_released, "core domain never left reset");
    expect_true(tx_released, "tx domain never left reset");
    expect_true(host_released, "host pins never checked");
    expect_true(left_starts >= MIN_STARTS, "too few rx left crossing starts");
    expect_true(right_starts >= MIN_STARTS, "too few rx right crossing starts");
    expect_true(core_starts >= MIN_STARTS, "too few core crossing starts");
    expect_true(tx_starts >= MIN_STARTS, "too few tx crossing starts");

    $display("tb_fourstate: %0d crossings simulated, crossing starts rx left %0d, rx right %0d, core %0d, tx %0d",
             crossings, left_starts, right_starts, core_starts, tx_starts);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "tb_fourstate: unknown values after reset");
    $finish;
  end

endmodule


// Samples one signal on its clock while armed and reports once at the end
module fourstate_probe #(
  parameter NAME    = "",
  parameter WIDTH   = 1,
  parameter ALLOW_Z = 0
) (
  input             clock,
  input             armed,
  input             qualify,
  input [WIDTH-1:0] value,
  input             done
);

  integer samples = 0;
  integer unknown = 0;
  reg [63:0] first_time = 0;
  reg [WIDTH-1:0] first_value;
  integer i;
  reg bad;

  always @(posedge clock)
    if (armed === 1'b1 && qualify === 1'b1 && !done) begin
      samples = samples + 1;
      bad = 1'b0;
      for (i = 0; i < WIDTH; i = i + 1)
        if (value[i] === 1'bx || (!ALLOW_Z && value[i] === 1'bz))
          bad = 1'b1;
      if (bad) begin
        if (unknown == 0) begin
          first_time = $time;
          first_value = value;
        end
        unknown = unknown + 1;
      end
    end

  always @(posedge done) begin
    if (samples == 0) begin
      tb_fourstate.failed = tb_fourstate.failed + 1;
      $display("FAIL %0s: never sampled after its domain left reset", NAME);
    end else if (unknown != 0) begin
      tb_fourstate.failed = tb_fourstate.failed + 1;
      $display("FAIL %0s: unknown in %0d of %0d samples, first at %0t ps (%b)", NAME, unknown, samples,
               first_time, first_value);
    end else begin
      tb_fourstate.passed = tb_fourstate.passed + 1;
    end
  end

endmodule
