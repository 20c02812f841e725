// Bridge testbench: 245-style FIFO model, host side and one register target per domain
`timescale 1ps/1ps

module tb_host #(
  parameter int IDLE_CLOCKS = 60000
);
  localparam int TARGETS = 5;
  localparam int DOMAINS = 6;        // targets, then the host domain
  localparam int HOST = 5;

  // run settings
  string stimulus_path, log_path;
  longint insertion = 3000;          // usb_clk pin to host_clk flops
  longint valid_min = 1000;          // bridge outputs change this long after its clock
  longint valid_max = 7150;          // and are valid from here
  longint setup = 8000;              // bridge input setup
  longint pad_in = 0;                // image pin to sampling flop, with its setup (t_in)
  longint pad_strobe = 100;          // strobe I/O-cell flop to pin (t_io)
  longint pad_data = 100;            // data and enable fabric flop to pin (t_co)
  real    drift_ppm = 0.0;           // slow wander of every clock, peak
  longint drift_period = 200000000;  // one wander cycle
  int     seed = 1;
  int     log_file;
  int     errors = 0;

  function automatic void fail(input string text);
    errors++;
    $fdisplay(log_file, "error %0t %s", $time, text);
    $display("FAIL at %0t: %s", $time, text);
  endfunction

  // ---------------------------------------------------------------- clocks
  // target clocks ref, rx left, rx right, core, tx, then usb_clk
  real    period [DOMAINS] = '{25000.0, 8333.3, 8333.3, 20833.3, 10000.0, 16666.7};
  real    offset_ppm [DOMAINS] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  real    phase [DOMAINS] = '{0.0, 0.31, 0.77, 0.13, 0.59, 0.0};
  logic   clock_stop [DOMAINS] = '{default: 1'b0};
  logic [DOMAINS-1:0] clk;
  logic   usb_clk, host_clk;
  longint host_rise_time = 0;

  function automatic longint half_period(int d);
    real wander, t;
    t = real'($time % drift_period) / real'(drift_period);
    wander = t < 0.5 ? 4.0 * t - 1.0 : 3.0 - 4.0 * t;
    // opposite wander directions for neighbouring clocks
    if (d % 2) wander = -wander;
    return longint'(period[d] * (1.0 + (offset_ppm[d] + drift_ppm * wander) * 1.0e-6) / 2.0);
  endfunction

  for (genvar d = 0; d < TARGETS; d++) begin : target_clock
    initial begin
      clk[d] = 1'b0;
      #(longint'(phase[d] * period[d]));
      forever begin
        #(half_period(d));
        if (clock_stop[d] && !clk[d]) wait (!clock_stop[d]);
        else clk[d] = !clk[d];
      end
    end
  end

  // usb_clk reaches the host flops after the insertion delay
  initial begin
    usb_clk = 1'b0;
    host_clk = 1'b0;
    clk[HOST] = 1'b0;
    #5000;
    forever begin
      longint half;
      half = half_period(HOST);
      usb_clk = 1'b1;
      #(insertion);
      host_rise_time = $time;
      host_clk = 1'b1;
      clk[HOST] = 1'b1;
      #(half - insertion);
      usb_clk = 1'b0;
      #(insertion);
      host_clk = 1'b0;
      clk[HOST] = 1'b0;
      #(half_period(HOST) - insertion);
    end
  end

  // ---------------------------------------------------------------- resets
  // asserted at once, released by three flops of the domain clock
  logic [DOMAINS-1:0] cause_script = '0;
  logic [TARGETS-1:0] cause_request;
  logic [DOMAINS-1:0] cause;
  logic [DOMAINS-1:0] domain_reset;
  logic               ref_present;

  always_comb begin
    cause = cause_script;
    cause[TARGETS-1:0] |= cause_request;
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : release_flops
    logic [2:0] shift = 3'b111;
    always_ff @(posedge clk[d] or posedge cause[d])
      if (cause[d]) shift <= 3'b111;
      else shift <= {shift[1:0], 1'b0};
    assign domain_reset[d] = shift[2];
  end

  logic host_reset;
  assign host_reset = domain_reset[HOST];

  // ---------------------------------------------------------------- bridge pins
  // image outputs
  logic [7:0] data_out;
  logic       data_drive, rd_n, wr_n, oe_n;

  // image outputs at the pins
  logic [7:0] pin_data_out = 8'h00;
  logic       pin_data_drive = 1'b0, pin_rd_n = 1'b1, pin_wr_n = 1'b1, pin_oe_n = 1'b1;
  longint     change_rd = 0, change_wr = 0, change_oe = 0, change_data = 0, change_drive = 0;

  // bridge outputs at the pins, and as the image sees them pad_in later
  logic       pin_rxf_n = 1'b1, pin_txe_n = 1'b1;
  logic       bridge_drive = 1'b0;
  logic [7:0] image_data_in = 8'h00;
  logic       image_rxf_n = 1'b1, image_txe_n = 1'b1;

  // the strobes leave from I/O cells
  always @(posedge host_clk) begin
    #(pad_strobe);
    if (pin_rd_n !== rd_n) change_rd = $time;
    if (pin_wr_n !== wr_n) change_wr = $time;
    if (pin_oe_n !== oe_n) change_oe = $time;
    pin_rd_n = rd_n;
    pin_wr_n = wr_n;
    pin_oe_n = oe_n;
  end

  // Data and their enable leave from fabric flops and may take longer than a clock, so every launch is queued
  // and reaches the pins pad_data after its edge.
  longint     data_due [$];
  logic [8:0] data_launched [$];
  int         launches = 0, landed = 0;

  // the flops are read 1 ps after the edge, when they hold their new values
  always @(posedge host_clk) begin
    #1;
    data_due.push_back($time - 1 + pad_data);
    data_launched.push_back({data_drive, data_out});
    launches++;
  end

  initial forever begin
    logic [8:0] value;
    wait (landed < launches);
    if (data_due[0] > $time) #(data_due[0] - $time);
    value = data_launched.pop_front();
    void'(data_due.pop_front());
    landed++;
    if (pin_data_out !== value[7:0]) change_data = $time;
    if (pin_data_drive !== value[8]) change_drive = $time;
    pin_data_out = value[7:0];
    pin_data_drive = value[8];
    contention_check();
  end

  // every output must change on the rising host clock edge only (or with the host reset)
  always @(rd_n or wr_n or oe_n or data_drive)
    if ($time != host_rise_time && !host_reset && $time > 0)
      fail($sformatf("image output changed %0d ps after the host clock edge", $time - host_rise_time));
  always @(data_out)
    if (data_drive && $time != host_rise_time && !host_reset && $time > 0)
      fail("driven data changed away from the host clock edge");

  // ---------------------------------------------------------------- FIFO model
  byte    host_bytes [$];            // sent by the host, in order
  longint delivered = 0;             // bytes the image has read
  longint answered = 0;              // bytes the image has written
  int     stall_rx = 0, stall_tx = 0;  // percent of bridge clocks with the flag held high
  logic   bus_driven = 1'b0;         // usb_oe_n was low at the last bridge edge

  // checked wherever either side changes its drive
  function automatic void contention_check();
    if (pin_data_drive && bridge_drive) fail("bus contention: image and bridge drive usb_data together");
  endfunction

  function automatic byte garbage();
    return byte'($urandom);
  endfunction

  task automatic setup_check(input string name, input longint changed);
    if ($time - changed < setup && changed > 0)
      fail($sformatf("%s changed %0d ps before the bridge clock, setup is %0d ps", name, $time - changed, setup));
  endtask

  // what the image samples: the bridge's byte only while it drives and neither window makes it unknown
  logic view_drive = 1'b0, unknown_clock = 1'b0, unknown_enable = 1'b0;
  byte  bus_byte = 8'h00;

  function automatic void update_view();
    image_data_in = view_drive && !unknown_clock && !unknown_enable ? bus_byte : garbage();
  endfunction

  logic next_rxf = 1'b0, next_txe = 1'b0;
  byte  next_data = 8'h00;

  always @(posedge usb_clk) begin
    logic rd, wr, oe, rxf_now, txe_now;
    rd = !pin_rd_n;
    wr = !pin_wr_n;
    oe = !pin_oe_n;
    rxf_now = !pin_rxf_n;
    txe_now = !pin_txe_n;
    setup_check("usb_rd_n", change_rd);
    setup_check("usb_wr_n", change_wr);
    setup_check("usb_oe_n", change_oe);

    // a byte moves to the image on an edge with rd low while rxf was low
    if (rd && rxf_now) begin
      if (!bus_driven) fail("read strobe without usb_oe_n low a cycle ahead");
      $fdisplay(log_file, "delivered %0t %0d", $time, delivered);
      delivered++;
    end

    // a byte moves to the bridge on an edge with wr low while txe was low
    if (wr && txe_now) begin
      setup_check("usb_data", change_data);
      setup_check("image data enable", change_drive);
      if (!pin_data_drive) fail("write strobe without the image driving the bus");
      if (bridge_drive) fail("write strobe while the bridge drives the bus");
      $fdisplay(log_file, "answer %0t %02x", $time, pin_data_out);
      answered++;
    end

    next_rxf = delivered < host_bytes.size() && ($urandom_range(99) >= stall_rx);
    next_txe = $urandom_range(99) >= stall_tx;
    next_data = next_rxf ? host_bytes[delivered] : garbage();
    pin_rxf_n = !next_rxf;
    pin_txe_n = !next_txe;
    bus_driven = oe;
  end

  // flags and data are unknown from valid_min to valid_max after the bridge's clock
  initial forever begin
    @(posedge usb_clk);
    #(pad_in + valid_min);
    image_rxf_n = 1'($urandom_range(1));
    image_txe_n = 1'($urandom_range(1));
    unknown_clock = 1'b1;
    update_view();
    #(valid_max - valid_min);
    image_rxf_n = !next_rxf;
    image_txe_n = !next_txe;
    bus_byte = next_data;
    unknown_clock = 1'b0;
    update_view();
  end

  // The bridge drives the bus from valid_min after usb_oe_n falls at its pin, with valid data from valid_max,
  // and releases it valid_max after usb_oe_n rises (an assumed figure).
  logic enable_state = 1'b1;

  initial forever begin
    wait (pin_oe_n != enable_state);
    enable_state = pin_oe_n;
    if (!enable_state) begin
      #(valid_min);
      bridge_drive = 1'b1;
      contention_check();
      #(pad_in);
      view_drive = 1'b1;
      unknown_enable = 1'b1;
      update_view();
      #(valid_max - valid_min);
      unknown_enable = 1'b0;
      update_view();
    end else begin
      #(valid_max);
      bridge_drive = 1'b0;
      #(pad_in);
      view_drive = 1'b0;
      update_view();
    end
  end

  // ---------------------------------------------------------------- host side
  logic        rx_valid, rx_ready, tx_valid, tx_ready;
  logic [7:0]  rx_byte, tx_byte;
  logic        access_valid, access_write, access_done;
  logic [15:0] access_address;
  logic [31:0] access_data, access_read_data;
  logic [2:0]  access_status;
  logic        bridge_error_pulse;

  tpg_host_fifo fifo (
    .clk(host_clk), .reset(host_reset),
    .data_in(image_data_in),
    .data_out, .data_drive, .rxf_n(image_rxf_n), .txe_n(image_txe_n),
    .rd_n, .wr_n, .oe_n,
    .rx_valid, .rx_byte, .rx_ready, .tx_valid, .tx_byte, .tx_ready
  );

  tpg_host_packets #(.IDLE_CLOCKS(IDLE_CLOCKS)) packets (
    .clk(host_clk), .reset(host_reset),
    .rx_valid, .rx_byte, .rx_ready, .tx_valid, .tx_byte, .tx_ready,
    .access_valid, .access_address, .access_write, .access_data,
    .access_done, .access_status, .access_read_data, .bridge_error_pulse
  );

  logic        local_valid, local_write, local_done;
  logic [15:0] local_address;
  logic [31:0] local_data, local_read_data;
  logic [2:0]  local_status;
  logic [15:0] target_address;
  logic        target_write;
  logic [31:0] target_data;
  logic [TARGETS-1:0]       target_request, target_acknowledge;
  logic [TARGETS-1:0][31:0] target_read_data;
  logic [TARGETS-1:0][2:0]  target_status;

  tpg_reg_master master (
    .clk(host_clk), .reset(host_reset),
    .access_valid, .access_address, .access_write, .access_data,
    .access_done, .access_status, .access_read_data,
    .local_valid, .local_address, .local_write, .local_data,
    .local_done, .local_status, .local_read_data,
    .target_address, .target_write, .target_data,
    .target_request, .target_acknowledge(acknowledge_late), .target_read_data, .target_status,
    .target_reset
  );

  // host-local port: host registers below 0x0100, the spy block model above
  logic        regs_valid, regs_done, spy_valid, spy_done;
  logic [2:0]  regs_status, spy_status;
  logic [31:0] regs_read_data, spy_read_data;
  logic [4:0]  pll_locked_async;
  logic [4:1]  pll_locked_others = 4'b1111;
  logic [2:0]  gearing_ready_async = 3'b111;
  logic [7:0]  module_locked_async = 8'hA5, module_valid_async = 8'h3C;
  logic [4:0]  reset_request, reset_level;

  // bit 0 is the reference itself
  assign pll_locked_async = {pll_locked_others, !clock_stop[0]};
  assign regs_valid = local_valid && local_address < 16'h0100;
  assign spy_valid = local_valid && local_address >= 16'h0100;
  assign local_done = regs_done || spy_done;
  assign local_status = regs_done ? regs_status : spy_status;
  assign local_read_data = regs_done ? regs_read_data : spy_read_data;

  tpg_host_regs regs (
    .clk(host_clk), .reset(host_reset),
    .local_valid(regs_valid), .local_address(local_address[7:0]), .local_write, .local_data,
    .local_done(regs_done), .local_status(regs_status), .local_read_data(regs_read_data),
    .pll_locked_async, .domain_reset_async(domain_reset[TARGETS-1:0]), .gearing_ready_async,
    .module_locked_async, .module_valid_async, .reset_request, .bridge_error_pulse,
    .ref_clk(clk[0]), .ref_present
  );

  logic power_on_reset = 1'b1;
  logic ref_target_reset;
  logic [TARGETS-1:0] target_reset;

  tpg_reset_stretch stretcher (
    .ref_clk(clk[0]), .power_on_reset, .request_toggle(reset_request), .reset_request(reset_level),
    .ref_reset(domain_reset[0]), .ref_present, .target_reset(ref_target_reset)
  );

  // the reference target also stays in reset while the reference is absent
  assign target_reset = {domain_reset[TARGETS-1:1], ref_target_reset};
  assign cause_request = reset_level;

  // stretched request lengths in reference cycles
  for (genvar d = 0; d < TARGETS; d++) begin : stretch_count
    int cycles = 0;
    always @(posedge clk[0]) begin
      if (reset_level[d]) cycles <= cycles + 1;
      else if (cycles != 0) begin
        $fdisplay(log_file, "stretch %0t %0d %0d", $time, d, cycles);
        cycles <= 0;
      end
    end
  end

  // ---------------------------------------------------------------- register maps
  // kind per address: 1 read only, 2 write only, 3 read and write; absent is no register
  int kind [int];
  logic [TARGETS-1:0] refuse = '0;
  logic playback = 1'b0;

  function automatic logic [31:0] initial_value(input logic [15:0] address);
    return {address, ~address} ^ 32'h5A0F_C3E1;
  endfunction

  // spy block: 0x0600 page and both spy windows, answers in 0 to 2 host clocks
  logic [31:0] spy_words [int];
  int          spy_wait = 0;

  function automatic logic spy_stored(input logic [15:0] address);
    if (address >= 16'h8000 && address < 16'hC000) return address[3:0] < 12;
    if (address >= 16'hC000 && address < 16'hE000) return address[5:0] < 34;
    return 1'b0;
  endfunction

  always_comb begin
    spy_done = 1'b0;
    spy_status = 3'd0;
    spy_read_data = '0;
    if (spy_valid && spy_wait == 0) begin
      spy_done = 1'b1;
      if (local_address[15:8] == 8'h06) begin
        if (!kind.exists(int'(local_address))) spy_status = 3'd4;
        else if (local_write && kind[int'(local_address)] == 1) spy_status = 3'd7;
        else spy_read_data = spy_words.exists(int'(local_address)) ? spy_words[int'(local_address)]
                                                                    : initial_value(local_address);
      end else if (local_address >= 16'h8000 && local_address < 16'hE000) begin
        if (local_write && playback && local_address < 16'hC000) spy_status = 3'd3;
        else if (spy_stored(local_address))
          spy_read_data = spy_words.exists(int'(local_address)) ? spy_words[int'(local_address)] : '0;
      end else begin
        spy_status = 3'd4;
      end
    end
  end

  always @(posedge host_clk) begin
    if (host_reset) begin
      spy_wait <= $urandom_range(2);
    end else if (spy_done) begin
      if (local_write && spy_status == 0 && (spy_stored(local_address) || local_address[15:8] == 8'h06))
        spy_words[int'(local_address)] = local_data;
      spy_wait <= $urandom_range(2);
    end else if (spy_valid) begin
      spy_wait <= spy_wait - 1;
    end
  end

  // every local access as it completes
  always @(posedge host_clk)
    if (local_valid && local_done && !host_reset)
      $fdisplay(log_file, "local %0t %04x %0d %08x %0d %08x", $time, local_address, local_write, local_data,
                local_status, local_read_data);

  // ---------------------------------------------------------------- targets
  logic [TARGETS-1:0]       block_valid, block_write, block_done;
  logic [TARGETS-1:0][15:0] block_address;
  logic [TARGETS-1:0][31:0] block_data, block_read_data;
  logic [TARGETS-1:0][2:0]  block_status;
  int request_rises [TARGETS] = '{default: 0};
  int request_falls [TARGETS] = '{default: 0};
  int acknowledge_rises [TARGETS] = '{default: 0};

  // A synchronizer may take one clock more when its first flop resolves late. With +late_sync every change of
  // a request and an acknowledge reaches its synchronizer up to one destination clock later, at random, and a
  // level shorter than that delay can be missed.
  logic [TARGETS-1:0] request_late = '0, acknowledge_late = '0;
  int late_sync = 0;

  // the shared lines of each target arrive up to two of its clocks late, the bound of the crossing table
  logic [TARGETS-1:0][48:0] lines_late = '0;
  logic [48:0] lines;

  assign lines = {target_address, target_write, target_data};

  for (genvar d = 0; d < TARGETS; d++) begin : late
    initial forever begin
      wait (lines_late[d] != lines);
      if (late_sync != 0) #(longint'($urandom_range(int'(2.0 * period[d]) - 1)));
      lines_late[d] = lines;
    end
    initial forever begin
      wait (request_late[d] != target_request[d]);
      if (late_sync != 0) #(longint'($urandom_range(int'(period[d]))));
      request_late[d] = target_request[d];
    end
    initial forever begin
      wait (acknowledge_late[d] != target_acknowledge[d]);
      if (late_sync != 0) #(longint'($urandom_range(int'(period[HOST]))));
      acknowledge_late[d] = target_acknowledge[d];
    end
  end

  for (genvar d = 0; d < TARGETS; d++) begin : domain
    tpg_reg_target target (
      .clk(clk[d]), .reset(target_reset[d]),
      .request(request_late[d]), .address(lines_late[d][48:33]), .write(lines_late[d][32]),
      .data(lines_late[d][31:0]),
      .acknowledge(target_acknowledge[d]), .read_data(target_read_data[d]), .status(target_status[d]),
      .access_valid(block_valid[d]), .access_address(block_address[d]), .access_write(block_write[d]),
      .access_data(block_data[d]), .access_done(block_done[d]), .access_status(block_status[d]),
      .access_read_data(block_read_data[d])
    );

    // register block of the domain, answering in 0 to 3 of its clocks
    logic [31:0] words [int];
    int wait_clocks = 0;

    always_comb begin
      int address;
      address = int'(block_address[d]);
      block_done[d] = block_valid[d] && wait_clocks == 0;
      block_status[d] = 3'd0;
      block_read_data[d] = '0;
      if (!kind.exists(address)) block_status[d] = 3'd4;
      else if (block_write[d] && kind[address] == 1) block_status[d] = 3'd7;
      else if (block_write[d] && refuse[d]) block_status[d] = 3'd3;
      else if (!block_write[d] && kind[address] != 2)
        block_read_data[d] = words.exists(address) ? words[address] : initial_value(block_address[d]);
    end

    always @(posedge clk[d]) begin
      if (target_reset[d]) begin
        wait_clocks <= $urandom_range(3);
      end else if (block_done[d]) begin
        $fdisplay(log_file, "carry %0t %0d %04x %0d %08x %0d %08x", $time, d, block_address[d], block_write[d],
                  block_data[d], block_status[d], block_read_data[d]);
        if (block_write[d] && block_status[d] == 0) words[int'(block_address[d])] = block_data[d];
        wait_clocks <= $urandom_range(3);
      end else if (block_valid[d]) begin
        wait_clocks <= wait_clocks - 1;
      end
    end

    always @(posedge target_request[d]) begin
      request_rises[d]++;
      $fdisplay(log_file, "request %0t %0d 1", $time, d);
    end
    always @(negedge target_request[d]) begin
      request_falls[d]++;
      $fdisplay(log_file, "request %0t %0d 0", $time, d);
    end
    always @(posedge target_acknowledge[d]) begin
      acknowledge_rises[d]++;
      $fdisplay(log_file, "acknowledge %0t %0d 1", $time, d);
    end
    always @(negedge target_acknowledge[d]) $fdisplay(log_file, "acknowledge %0t %0d 0", $time, d);
    always @(target_reset[d]) $fdisplay(log_file, "reset %0t %0d %0d", $time, d, target_reset[d]);

    // the acknowledge must never rise without an open request, nor the request rise over a high acknowledge
    always @(posedge target_acknowledge[d])
      if (!target_request[d]) fail($sformatf("target %0d raised acknowledge with no request", d));
    always @(posedge target_request[d])
      if (target_acknowledge[d]) fail($sformatf("request to target %0d rose over a high acknowledge", d));
  end

  // the shared lines hold still while any request is high
  always @(target_address or target_write or target_data)
    if (target_request != '0 && $time > 0) fail("shared target lines changed under a high request");

  always @(domain_reset[HOST]) $fdisplay(log_file, "reset %0t %0d %0d", $time, HOST, domain_reset[HOST]);

  // ---------------------------------------------------------------- script
  task automatic wait_trigger(input string trigger, input int d);
    int start;
    longint n;
    if (trigger == "now") return;
    if (trigger == "request") begin
      start = request_rises[d];
      wait (request_rises[d] > start);
    end else if (trigger == "acknowledge") begin
      start = acknowledge_rises[d];
      wait (acknowledge_rises[d] > start);
    end else if (trigger == "answer") begin
      start = request_falls[d];
      wait (request_falls[d] > start);
    end else if ($sscanf(trigger, "byte:%d", n) == 1) begin
      wait (delivered > n);
    end else begin
      fail($sformatf("unknown trigger %s", trigger));
    end
  endtask

  task automatic pulse_reset(input int d, input string trigger, input int target, input longint delay,
                             input longint length);
    wait_trigger(trigger, target);
    #(delay);
    cause_script[d] = 1'b1;
    $fdisplay(log_file, "cause %0t %0d 1", $time, d);
    #(length);
    cause_script[d] = 1'b0;
    $fdisplay(log_file, "cause %0t %0d 0", $time, d);
  endtask

  task automatic set_clock(input int d, input string trigger, input longint delay, input logic stop);
    wait_trigger(trigger, d);
    #(delay);
    clock_stop[d] = stop;
    $fdisplay(log_file, "clock %0t %0d %0d", $time, d, !stop);
  endtask

  function automatic int domain_index(input string name);
    case (name)
      "ref": return 0;
      "rx_left": return 1;
      "rx_right": return 2;
      "core": return 3;
      "tx": return 4;
      "host": return 5;
      default: begin
        fail($sformatf("unknown domain %s", name));
        return 0;
      end
    endcase
  endfunction

  task automatic run_script();
    int file, code, value, d, target;
    string line, command, name, trigger, other;
    longint delay, length, count, timeout, address, deadline;
    real number;
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", stimulus_path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (code == 0 || line.len() < 2) continue;
      code = $sscanf(line, "%s", command);
      if (command == "send") begin
        int position;
        position = 5;
        while (position + 1 < line.len()) begin
          if (line[position] == " " || line[position] == "\n") begin
            position++;
            continue;
          end
          code = $sscanf(line.substr(position, position + 1), "%h", value);
          host_bytes.push_back(byte'(value));
          position += 2;
        end
      end else if (command == "wait") begin
        code = $sscanf(line, "%s %d", command, delay);
        #(delay);
      end else if (command == "wait_answers") begin
        code = $sscanf(line, "%s %d %d", command, count, timeout);
        deadline = $time + timeout;
        while (answered < count && $time < deadline) @(posedge usb_clk);
        // a missing answer fails the run, so it stops here
        if (answered < count) begin
          $fdisplay(log_file, "late %0t %0d %0d", $time, count, answered);
          finish_run();
        end
      end else if (command == "wait_delivered") begin
        code = $sscanf(line, "%s %d %d", command, count, timeout);
        deadline = $time + timeout;
        while (delivered < count && $time < deadline) @(posedge usb_clk);
        if (delivered < count) begin
          $fdisplay(log_file, "undelivered %0t %0d %0d", $time, count, delivered);
          finish_run();
        end
      end else if (command == "stall") begin
        code = $sscanf(line, "%s %s %d", command, name, value);
        if (name == "rx") stall_rx = value;
        else stall_tx = value;
      end else if (command == "reset") begin
        code = $sscanf(line, "%s %s %s %s %d %d", command, name, trigger, other, delay, length);
        d = domain_index(name);
        target = domain_index(other);
        fork
          pulse_reset(d, trigger, target, delay, length);
        join_none
      end else if (command == "clock") begin
        code = $sscanf(line, "%s %s %s %s %d", command, name, other, trigger, delay);
        d = domain_index(name);
        fork
          set_clock(d, trigger, delay, other == "stop");
        join_none
      end else if (command == "period") begin
        code = $sscanf(line, "%s %s %f", command, name, number);
        period[domain_index(name)] = number;
      end else if (command == "offset") begin
        code = $sscanf(line, "%s %s %f", command, name, number);
        offset_ppm[domain_index(name)] = number;
      end else if (command == "refuse") begin
        code = $sscanf(line, "%s %s %d", command, name, value);
        refuse[domain_index(name)] = value[0];
      end else if (command == "playback") begin
        code = $sscanf(line, "%s %d", command, value);
        playback = value[0];
      end else if (command == "status") begin
        code = $sscanf(line, "%s %s %h", command, name, value);
        case (name)
          "pll": pll_locked_others = value[4:1];
          "gearing": gearing_ready_async = value[2:0];
          "locked": module_locked_async = value[7:0];
          "valid": module_valid_async = value[7:0];
          default: fail($sformatf("unknown status input %s", name));
        endcase
      end else if (command == "kind") begin
        code = $sscanf(line, "%s %h %d", command, address, value);
        kind[int'(address)] = value;
      end else if (command == "mark") begin
        $fdisplay(log_file, "mark %0t %s", $time, line.substr(5, line.len() - 2));
      end else if (command == "end") begin
        break;
      end else begin
        fail($sformatf("unknown command: %s", line));
      end
    end
    $fclose(file);
  endtask

  task automatic finish_run();
    $fdisplay(log_file, "done %0t sent %0d delivered %0d answered %0d errors %0d", $time, host_bytes.size(),
              delivered, answered, errors);
    $fclose(log_file);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    if (!$value$plusargs("log=%s", log_path)) log_path = "host.log";
    void'($value$plusargs("insertion=%d", insertion));
    void'($value$plusargs("valid_min=%d", valid_min));
    void'($value$plusargs("valid_max=%d", valid_max));
    void'($value$plusargs("pad_in=%d", pad_in));
    void'($value$plusargs("pad_strobe=%d", pad_strobe));
    void'($value$plusargs("pad_data=%d", pad_data));
    void'($value$plusargs("drift_ppm=%f", drift_ppm));
    void'($value$plusargs("drift_period=%d", drift_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late_sync=%d", late_sync));
    void'($urandom(seed));
    log_file = $fopen(log_path, "w");
    $fdisplay(log_file, "start insertion %0d valid %0d %0d pad %0d %0d %0d idle %0d", insertion, valid_min,
              valid_max, pad_in, pad_strobe, pad_data, IDLE_CLOCKS);
    cause_script = '1;
    #200000;
    power_on_reset = 1'b0;
    cause_script = '0;
    #200000;
    run_script();
    #2000000;
    finish_run();
  end
endmodule
