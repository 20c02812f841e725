// Small design that exercises every fabric cell mode the image uses
module cells_design (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [17:0] a,
  input  logic [17:0] b,
  input  logic [9:0]  address_a,
  input  logic [9:0]  address_b,
  input  logic [1:0]  byte_enable,
  input  logic        write_a,
  input  logic        write_b,
  input  logic [3:0]  lut_address,
  output logic [35:0] product_unsigned,
  output logic [35:0] product_signed,
  output logic [19:0] sum,
  output logic        less,
  output logic [11:0] count,
  output logic [7:0]  async_count,
  output logic [7:0]  falling_count,
  output logic [17:0] read_first,
  output logic [17:0] write_first,
  output logic [17:0] no_change,
  output logic [35:0] wide_read,
  output logic [17:0] rom_read,
  output logic [3:0]  lut_read
);

  // Multipliers
  always_ff @(posedge clk) begin
    product_unsigned <= a * b;
    product_signed   <= $signed(a) * $signed(b);
  end

  // Carry chains
  always_ff @(posedge clk) begin
    sum  <= {2'b00, a} - {2'b00, b} + 20'd3;
    less <= a < b;
  end

  // Counters: synchronous reset over enable, asynchronous reset, falling edge
  always_ff @(posedge clk)
    if (reset)
      count <= 12'hA5F;
    else if (enable)
      count <= count + 12'd1;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      async_count <= 8'hF0;
    else if (!enable)
      async_count <= async_count + 8'd3;

  always_ff @(negedge clk)
    if (reset)
      falling_count <= '0;
    else
      falling_count <= falling_count + 8'd1;

  // Block RAM, true dual port, one write mode per array
  logic [17:0] old_memory [1024];
  logic [17:0] new_memory [1024];
  logic [17:0] held_memory [1024];

  always_ff @(posedge clk) begin
    if (write_a) begin
      if (byte_enable[0]) old_memory[address_a][8:0]  <= a[8:0];
      if (byte_enable[1]) old_memory[address_a][17:9] <= a[17:9];
    end
    read_first <= old_memory[address_a];
  end

  always_ff @(posedge clk)
    if (write_a) begin
      new_memory[address_a] <= b;
      write_first <= b;
    end else
      write_first <= new_memory[address_a];

  always_ff @(posedge clk)
    if (write_b)
      held_memory[address_b] <= a;
    else
      no_change <= held_memory[address_b];

  // Block RAM, 36-bit simple dual port
  logic [35:0] wide_memory [512];

  always_ff @(posedge clk) begin
    if (write_b)
      wide_memory[address_a[8:0]] <= {a, b};
    wide_read <= wide_memory[address_b[8:0]];
  end

  // Block RAM with initial contents
  logic [17:0] rom [1024];

  initial
    for (int i = 0; i < 1024; i++)
      rom[i] = 18'((i * 7919) ^ (i << 5));

  always_ff @(posedge clk)
    rom_read <= rom[address_b];

  // Distributed RAM
  logic [3:0] lut_memory [16];

  always_ff @(posedge clk)
    if (write_b)
      lut_memory[a[3:0]] <= b[3:0];

  assign lut_read = lut_memory[lut_address];

endmodule
