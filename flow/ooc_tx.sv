// Output slot buffer and framer as one unit for the out-of-context run
module ooc_tx
  import tpg_pkg::*;
(
  input  logic             core_clk,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [127:0]     write_data,

  input  logic             clk,
  input  logic             reset,
  input  logic [4:0]       phase,
  input  logic [TAG_W-1:0] tag,
  input  logic [BX_W-1:0]  bx,
  input  logic             synced,

  output logic [43:0]      line,
  output logic             not_delivered_pulse
);

  logic         read_enable;
  logic [8:0]   read_address;
  logic [127:0] read_data;
  logic [3:0]   pair_bits [11];

  tpg_output_slots output_slots (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  tpg_framer framer (
    .clk                 (clk),
    .reset               (reset),
    .phase               (phase),
    .tag                 (tag),
    .frame_bx            (bx),
    .synced              (synced),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .pair_bits           (pair_bits),
    .not_delivered_pulse (not_delivered_pulse)
  );

  always_comb
    for (int pair = 0; pair < 11; pair++)
      line[4 * pair +: 4] = pair_bits[pair];

endmodule
