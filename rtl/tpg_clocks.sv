// Clocks, gearing start-up and domain resets of the image.
// Three PLLs on the 40 MHz reference feed the left rx, right rx and tx edge
// clocks, each with a CLKDIVF word clock. A sequencer per edge clock runs on the
// bare reference and releases the gearing cells and their divider while the edge
// clock is stopped, so they all start on the same edge. Each domain reset asserts
// at once and releases on its own clock when its PLL is locked and its gearing runs.

module tpg_clocks (
    input  logic ref_clk_pad,
    input  logic host_clk_pad,

    input  logic ref_reset_request,
    input  logic rx_left_reset_request,
    input  logic rx_right_reset_request,
    input  logic core_reset_request,
    input  logic tx_reset_request,
    input  logic host_reset_request,

    input  logic rx_left_gearing_restart,
    input  logic rx_right_gearing_restart,
    input  logic tx_gearing_restart,

    output logic ref_clk,
    output logic rx_left_eclk,
    output logic rx_left_sclk,
    output logic rx_right_eclk,
    output logic rx_right_sclk,
    output logic core_clk,
    output logic tx_eclk,
    output logic tx_sclk,
    output logic host_clk,

    output logic left_pll_locked,
    output logic right_pll_locked,
    output logic tx_pll_locked,

    output logic rx_left_gearing_reset,
    output logic rx_right_gearing_reset,
    output logic tx_gearing_reset,
    output logic rx_left_gearing_ready,
    output logic rx_right_gearing_ready,
    output logic tx_gearing_ready,

    output logic ref_power_on_reset,
    output logic ref_reset,
    output logic rx_left_reset,
    output logic rx_right_reset,
    output logic core_reset,
    output logic tx_reset,
    output logic host_reset
);

    assign ref_clk  = ref_clk_pad;
    assign host_clk = host_clk_pad;

    // The bitstream sets the power-on flops, and nothing asserts this reset again
    /* verilator lint_off PROCASSINIT */
    logic [3:0] power_on_count = 4'd0;
    logic       power_on_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge ref_clk) begin
        if (power_on_count != 4'hF)
            power_on_count <= power_on_count + 4'd1;
        power_on_reset <= (power_on_count != 4'hF);
    end

    assign ref_power_on_reset = power_on_reset;

    // Left PLL for the rx left edge clock and the core
    logic left_pll_op;

    (* BEL = "X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "240",
       FREQUENCY_PIN_CLKOS = "48", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (6),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_DIV    (10),
        .CLKOS_CPHASE (9),
        .CLKOS_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) left_pll (
        .CLKI         (ref_clk_pad),
        .CLKFB        (left_pll_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (left_pll_op),
        .CLKOS        (core_clk),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (left_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Right rx PLL
    logic right_pll_op;

    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "240",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
       MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (6),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) right_pll (
        .CLKI         (ref_clk_pad),
        .CLKFB        (right_pll_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (right_pll_op),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (right_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Tx PLL, VCO 600 MHz
    logic tx_pll_op;

    (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "200",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
       MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (3),
        .CLKOP_CPHASE (2),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) tx_pll (
        .CLKI         (ref_clk_pad),
        .CLKFB        (tx_pll_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (tx_pll_op),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (tx_pll_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Lock into the reference domain
    logic [1:0] left_lock_sync;
    logic [1:0] right_lock_sync;
    logic [1:0] tx_lock_sync;

    always_ff @(posedge ref_clk) begin
        left_lock_sync  <= {left_lock_sync[0], left_pll_locked};
        right_lock_sync <= {right_lock_sync[0], right_pll_locked};
        tx_lock_sync    <= {tx_lock_sync[0], tx_pll_locked};
    end

    // Edge clocks and their start-up
    tpg_clocks_edge rx_left_edge (
        .ref_clk        (ref_clk),
        .power_on_reset (power_on_reset),
        .locked         (left_lock_sync[1]),
        .restart        (rx_left_gearing_restart | rx_left_reset_request),
        .pll_clock      (left_pll_op),
        .eclk           (rx_left_eclk),
        .sclk           (rx_left_sclk),
        .gearing_reset  (rx_left_gearing_reset),
        .gearing_ready  (rx_left_gearing_ready)
    );

    tpg_clocks_edge rx_right_edge (
        .ref_clk        (ref_clk),
        .power_on_reset (power_on_reset),
        .locked         (right_lock_sync[1]),
        .restart        (rx_right_gearing_restart | rx_right_reset_request),
        .pll_clock      (right_pll_op),
        .eclk           (rx_right_eclk),
        .sclk           (rx_right_sclk),
        .gearing_reset  (rx_right_gearing_reset),
        .gearing_ready  (rx_right_gearing_ready)
    );

    // 2.5 word clocks per reference cycle, so a start slot every second cycle
    tpg_clocks_edge #(
        .START_PERIOD (2)
    ) tx_edge (
        .ref_clk        (ref_clk),
        .power_on_reset (power_on_reset),
        .locked         (tx_lock_sync[1]),
        .restart        (tx_gearing_restart | tx_reset_request),
        .pll_clock      (tx_pll_op),
        .eclk           (tx_eclk),
        .sclk           (tx_sclk),
        .gearing_reset  (tx_gearing_reset),
        .gearing_ready  (tx_gearing_ready)
    );

    // Domain resets. The raw lock asserts them, so they also hold while the
    // reference is stopped and the sequencers have no clock.
    tpg_clocks_reset ref_domain (
        .clk       (ref_clk),
        .reset_in  (power_on_reset | ref_reset_request),
        .reset_out (ref_reset)
    );

    tpg_clocks_reset rx_left_domain (
        .clk       (rx_left_sclk),
        .reset_in  (power_on_reset | rx_left_reset_request | ~left_pll_locked | ~rx_left_gearing_ready),
        .reset_out (rx_left_reset)
    );

    tpg_clocks_reset rx_right_domain (
        .clk       (rx_right_sclk),
        .reset_in  (power_on_reset | rx_right_reset_request | ~right_pll_locked | ~rx_right_gearing_ready),
        .reset_out (rx_right_reset)
    );

    tpg_clocks_reset core_domain (
        .clk       (core_clk),
        .reset_in  (power_on_reset | core_reset_request | ~left_pll_locked),
        .reset_out (core_reset)
    );

    // A tx request acts through the gearing start-up only. The framer then
    // stops on the same reference edge as the output gearing and the forwarded
    // clock, and a frame in flight is cut off with its clock instead of leaving
    // complete with zeros in its tail.
    tpg_clocks_reset tx_domain (
        .clk       (tx_sclk),
        .reset_in  (power_on_reset | ~tx_pll_locked | ~tx_gearing_ready),
        .reset_out (tx_reset)
    );

    tpg_clocks_reset host_domain (
        .clk       (host_clk),
        .reset_in  (power_on_reset | host_reset_request),
        .reset_out (host_reset)
    );

endmodule


// One edge clock with its ECLKSYNCB, CLKDIVF and start-up sequencer
module tpg_clocks_edge #(
    parameter int START_PERIOD = 1
) (
    input  logic ref_clk,
    input  logic power_on_reset,
    input  logic locked,
    input  logic restart,
    input  logic pll_clock,
    output logic eclk,
    output logic sclk,
    output logic gearing_reset,
    output logic gearing_ready
);

    localparam logic [4:0] SETTLE_LAST = 5'd15;
    localparam logic [4:0] STEP_LAST   = 5'd3;

    // Either slot gives a fixed output time, and this one gives the 5193 ns
    // latency of the top-level runs.
    localparam int         START_SLOT  = START_PERIOD - 1;

    typedef enum logic [2:0] {
        WAIT_LOCK,
        STOP_CLOCK,
        RESET_DIVIDER,
        RELEASE,
        START_CLOCK,
        READY
    } state_t;

    state_t     state;
    logic [4:0] count;
    logic       eclk_stop;
    logic       divider_reset;
    logic [1:0] restart_sync;

    always_ff @(posedge ref_clk)
        restart_sync <= {restart_sync[0], restart};

    // Start slot
    // CLKDIVF takes its phase from the first edge after the clock starts. When
    // the reference period is not a whole number of word clocks, the reference
    // edge that starts the clock decides that phase, so we start it only on
    // every START_PERIOD-th reference cycle counted from configuration. A
    // restart then brings the word clock back on the edges it had before.
    logic [1:0] slot_count;
    logic       start_slot;

    always_ff @(posedge ref_clk or posedge power_on_reset) begin
        if (power_on_reset)
            slot_count <= '0;
        else if (slot_count == 2'(START_PERIOD - 1))
            slot_count <= '0;
        else
            slot_count <= slot_count + 2'd1;
    end

    assign start_slot = slot_count == 2'(START_SLOT);

    always_ff @(posedge ref_clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            state         <= WAIT_LOCK;
            count         <= '0;
            eclk_stop     <= 1'b0;
            divider_reset <= 1'b0;
            gearing_reset <= 1'b1;
            gearing_ready <= 1'b0;
        end else if (!locked || restart_sync[1]) begin
            state         <= WAIT_LOCK;
            count         <= '0;
            eclk_stop     <= 1'b0;
            divider_reset <= 1'b0;
            gearing_reset <= 1'b1;
            gearing_ready <= 1'b0;
        end else begin
            count <= count + 5'd1;
            case (state)
                WAIT_LOCK:
                    if (count == SETTLE_LAST) begin
                        state     <= STOP_CLOCK;
                        count     <= '0;
                        eclk_stop <= 1'b1;
                    end
                STOP_CLOCK:
                    if (count == STEP_LAST) begin
                        state         <= RESET_DIVIDER;
                        count         <= '0;
                        divider_reset <= 1'b1;
                    end
                RESET_DIVIDER:
                    if (count == STEP_LAST) begin
                        state         <= RELEASE;
                        count         <= '0;
                        divider_reset <= 1'b0;
                        gearing_reset <= 1'b0;
                    end
                RELEASE:
                    if (count >= STEP_LAST && start_slot) begin
                        state     <= START_CLOCK;
                        count     <= '0;
                        eclk_stop <= 1'b0;
                    end
                START_CLOCK:
                    if (count == STEP_LAST) begin
                        state         <= READY;
                        count         <= '0;
                        gearing_ready <= 1'b1;
                    end
                default:
                    count <= '0;
            endcase
        end
    end

    ECLKSYNCB sync (
        .ECLKI (pll_clock),
        .STOP  (eclk_stop),
        .ECLKO (eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (eclk),
        .RST     (divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (sclk)
    );

endmodule


// Asynchronous assertion, release on the domain clock
module tpg_clocks_reset (
    input  logic clk,
    input  logic reset_in,
    output logic reset_out
);

    // Asserted from configuration on, before the first clock edge
    /* verilator lint_off PROCASSINIT */
    logic [2:0] stages = 3'b111;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or posedge reset_in) begin
        if (reset_in)
            stages <= 3'b111;
        else
            stages <= {stages[1:0], 1'b0};
    end

    assign reset_out = stages[2];

endmodule
