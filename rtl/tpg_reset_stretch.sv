// Reference-domain side of RESET_REQUEST, and the reset of the ref register target
module tpg_reset_stretch (
  input  logic       ref_clk,
  input  logic       power_on_reset,

  input  logic [4:0] request_toggle,
  output logic [4:0] reset_request,

  input  logic       ref_reset,
  input  logic       ref_present,
  output logic       target_reset
);

  // a change of a host toggle holds that domain's request for 16 cycles
  logic [4:0] toggle_meta, toggle_seen, toggle_last;

  always_ff @(posedge ref_clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      toggle_meta <= 5'd0;
      toggle_seen <= 5'd0;
      toggle_last <= 5'd0;
    end else begin
      toggle_meta <= request_toggle;
      toggle_seen <= toggle_meta;
      toggle_last <= toggle_seen;
    end
  end

  for (genvar d = 0; d < 5; d++) begin : domains
    logic [3:0] remaining;

    always_ff @(posedge ref_clk or posedge power_on_reset) begin
      if (power_on_reset) begin
        reset_request[d] <= 1'b0;
        remaining        <= 4'd0;
      end else if (toggle_seen[d] != toggle_last[d]) begin
        reset_request[d] <= 1'b1;
        remaining        <= 4'd15;
      end else if (remaining != 4'd0) begin
        remaining <= remaining - 4'd1;
      end else begin
        reset_request[d] <= 1'b0;
      end
    end
  end

  // The ref target stays in reset while the reference is absent, so its
  // clock only ever comes back inside a reset.
  logic       target_hold;
  logic [1:0] target_stages;

  assign target_hold = ref_reset || !ref_present;

  always_ff @(posedge ref_clk or posedge target_hold) begin
    if (target_hold)
      target_stages <= 2'b11;
    else
      target_stages <= {target_stages[0], 1'b0};
  end

  assign target_reset = target_stages[1];

endmodule
