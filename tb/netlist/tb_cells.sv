// Fabric cell models against the RTL they were synthesized from
`timescale 1ns/1ps

module tb_cells;

  localparam int CYCLES = 20000;
  localparam int SETTLE = 4;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        enable = 1'b0;
  logic [17:0] a = '0;
  logic [17:0] b = '0;
  logic [9:0]  address_a = '0;
  logic [9:0]  address_b = '0;
  logic [1:0]  byte_enable = '0;
  logic        write_a = 1'b0;
  logic        write_b = 1'b0;
  logic [3:0]  lut_address = '0;

  // outputs of the RTL (r) and of the netlist (n), in one vector each
  localparam int WIDTH = 36 + 36 + 20 + 1 + 12 + 8 + 8 + 18 + 18 + 18 + 36 + 18 + 4;
  logic [WIDTH-1:0] r;
  logic [WIDTH-1:0] n;

  cells_design reference (
    .clk, .reset, .enable, .a, .b, .address_a, .address_b, .byte_enable, .write_a, .write_b, .lut_address,
    .product_unsigned (r[35:0]), .product_signed (r[71:36]), .sum (r[91:72]), .less (r[92]),
    .count (r[104:93]), .async_count (r[112:105]), .falling_count (r[120:113]),
    .read_first (r[138:121]), .write_first (r[156:139]), .no_change (r[174:157]),
    .wide_read (r[210:175]), .rom_read (r[228:211]), .lut_read (r[232:229])
  );

  cells_netlist netlist (
    .clk, .reset, .enable, .a, .b, .address_a, .address_b, .byte_enable, .write_a, .write_b, .lut_address,
    .product_unsigned (n[35:0]), .product_signed (n[71:36]), .sum (n[91:72]), .less (n[92]),
    .count (n[104:93]), .async_count (n[112:105]), .falling_count (n[120:113]),
    .read_first (n[138:121]), .write_first (n[156:139]), .no_change (n[174:157]),
    .wide_read (n[210:175]), .rom_read (n[228:211]), .lut_read (n[232:229])
  );

  localparam string NAMES [13] = '{"product_unsigned", "product_signed", "sum", "less", "count", "async_count",
                                   "falling_count", "read_first", "write_first", "no_change", "wide_read",
                                   "rom_read", "lut_read"};
  localparam int LOW [13] = '{0, 36, 72, 92, 93, 105, 113, 121, 139, 157, 175, 211, 229};
  localparam int HIGH [13] = '{35, 71, 91, 92, 104, 112, 120, 138, 156, 174, 210, 228, 232};

  int passed = 0;
  int failed = 0;
  int errors [13];
  bit corrupt;

  always #5 clk = ~clk;

  // Addresses come from a few values, so ports often meet on one word
  function automatic logic [9:0] pick_address();
    return ($urandom_range(0, 3) == 0) ? 10'($urandom) : 10'($urandom_range(0, 7));
  endfunction

  initial begin
    corrupt = $test$plusargs("corrupt");
    repeat (3) @(negedge clk);
    reset = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE)
        for (int k = 0; k < 13; k++) begin
          logic [WIDTH-1:0] difference;
          difference = r ^ n;
          if (corrupt && cycle == CYCLES / 2 && k == 0)
            difference[0] = ~difference[0];
          if ((difference >> LOW[k]) & ((WIDTH'(1) << (HIGH[k] - LOW[k] + 1)) - 1)) begin
            if (errors[k] < 5)
              $display("FAIL %s at cycle %0d: rtl %0h netlist %0h", NAMES[k], cycle,
                       (r >> LOW[k]) & ((WIDTH'(1) << (HIGH[k] - LOW[k] + 1)) - 1),
                       (n >> LOW[k]) & ((WIDTH'(1) << (HIGH[k] - LOW[k] + 1)) - 1));
            errors[k]++;
          end
        end

      // next stimulus, with a reset now and then
      reset       = ($urandom_range(0, 199) == 0);
      enable      = $urandom_range(0, 3) != 0;
      a           = 18'($urandom);
      b           = ($urandom_range(0, 7) == 0) ? a : 18'($urandom);
      address_a   = pick_address();
      address_b   = ($urandom_range(0, 3) == 0) ? address_a : pick_address();
      byte_enable = 2'($urandom);
      write_a     = $urandom_range(0, 1) == 1;
      write_b     = $urandom_range(0, 2) == 0;
      lut_address = 4'($urandom);
    end

    for (int k = 0; k < 13; k++)
      if (errors[k] == 0)
        passed++;
      else begin
        failed++;
        $display("tb_cells: %s differs on %0d cycles", NAMES[k], errors[k]);
      end
    $display("tb_cells: %0d cycles compared", CYCLES - SETTLE);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_cells: the netlist differs from the RTL");
    $finish;
  end

endmodule
