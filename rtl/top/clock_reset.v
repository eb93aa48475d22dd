// Clock generation and domain resets.
// Three PLLs on the 25 MHz reference make the core, output and Ethernet clocks.
// The power-on reset holds while rst_n is low or any PLL is unlocked, and is
// released 1,024 reference cycles after all of them are good. Each domain then
// leaves reset in its own clock, and ser always leaves before out.
module clock_reset (
    input  wire       ref_clk,
    input  wire       rst_n_pin,
    input  wire [6:0] soft_reset,
    output wire       clk_core,
    output wire       clk_out,
    output wire       clk_ser,
    output wire       clk_ser90,
    output wire       clk_eth,
    output wire       clk_eth90,
    output wire       por,
    output wire       rst_core,
    output wire       rst_out,
    output wire       rst_ser,
    output wire       ser_request,
    output wire       rst_eth,
    output wire [3:0] rst_rx_req
);

    // unused PLL outputs are left open on purpose
    /* verilator lint_off PINCONNECTEMPTY */

    wire core_locked;
    wire out_locked;
    wire eth_locked;
    wire ser_pll;
    wire ser90_pll;
    wire eth90_pll;

    // core PLL, 25 MHz / 5 * 16 = 80 MHz, VCO 560 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "80" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA     ("DISABLED"),
        .INTFB_WAKE     ("DISABLED"),
        .STDBY_ENABLE   ("DISABLED"),
        .DPHASE_SOURCE  ("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV       (5),
        .CLKFB_DIV      (16),
        .FEEDBK_PATH    ("CLKOP"),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_DIV      (7),
        .CLKOP_CPHASE   (3),
        .CLKOP_FPHASE   (0)
    ) core_pll (
        .CLKI        (ref_clk),
        .CLKFB       (clk_core),
        .PHASESEL1   (1'b0),
        .PHASESEL0   (1'b0),
        .PHASEDIR    (1'b1),
        .PHASESTEP   (1'b1),
        .PHASELOADREG(1'b1),
        .STDBY       (1'b0),
        .PLLWAKESYNC (1'b0),
        .RST         (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (clk_core),
        .CLKOS       (),
        .CLKOS2      (),
        .CLKOS3      (),
        .LOCK        (core_locked),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    ()
    );

    // output PLL, VCO 600 MHz: 100 MHz, 200 MHz, 200 MHz at 90 degrees
    // CLKOS2 sits 6/8 of a VCO period (1.25 ns) after CLKOS.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    (* FREQUENCY_PIN_CLKOS = "200" *)
    (* FREQUENCY_PIN_CLKOS2 = "200" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA     ("DISABLED"),
        .INTFB_WAKE     ("DISABLED"),
        .STDBY_ENABLE   ("DISABLED"),
        .DPHASE_SOURCE  ("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV       (1),
        .CLKFB_DIV      (4),
        .FEEDBK_PATH    ("CLKOP"),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_DIV      (6),
        .CLKOP_CPHASE   (2),
        .CLKOP_FPHASE   (0),
        .CLKOS_ENABLE   ("ENABLED"),
        .CLKOS_DIV      (3),
        .CLKOS_CPHASE   (2),
        .CLKOS_FPHASE   (0),
        .CLKOS2_ENABLE  ("ENABLED"),
        .CLKOS2_DIV     (3),
        .CLKOS2_CPHASE  (2),
        .CLKOS2_FPHASE  (6)
    ) out_pll (
        .CLKI        (ref_clk),
        .CLKFB       (clk_out),
        .PHASESEL1   (1'b0),
        .PHASESEL0   (1'b0),
        .PHASEDIR    (1'b1),
        .PHASESTEP   (1'b1),
        .PHASELOADREG(1'b1),
        .STDBY       (1'b0),
        .PLLWAKESYNC (1'b0),
        .RST         (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (clk_out),
        .CLKOS       (ser_pll),
        .CLKOS2      (ser90_pll),
        .CLKOS3      (),
        .LOCK        (out_locked),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    ()
    );

    // Ethernet PLL, VCO 625 MHz: 125 MHz and 125 MHz at 90 degrees
    // CLKOS sits 1 2/8 VCO periods (2 ns) after CLKOP.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA     ("DISABLED"),
        .INTFB_WAKE     ("DISABLED"),
        .STDBY_ENABLE   ("DISABLED"),
        .DPHASE_SOURCE  ("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV       (1),
        .CLKFB_DIV      (5),
        .FEEDBK_PATH    ("CLKOP"),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_DIV      (5),
        .CLKOP_CPHASE   (2),
        .CLKOP_FPHASE   (0),
        .CLKOS_ENABLE   ("ENABLED"),
        .CLKOS_DIV      (5),
        .CLKOS_CPHASE   (3),
        .CLKOS_FPHASE   (2)
    ) eth_pll (
        .CLKI        (ref_clk),
        .CLKFB       (clk_eth),
        .PHASESEL1   (1'b0),
        .PHASESEL0   (1'b0),
        .PHASEDIR    (1'b1),
        .PHASESTEP   (1'b1),
        .PHASELOADREG(1'b1),
        .STDBY       (1'b0),
        .PLLWAKESYNC (1'b0),
        .RST         (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (clk_eth),
        .CLKOS       (eth90_pll),
        .CLKOS2      (),
        .CLKOS3      (),
        .LOCK        (eth_locked),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // Global buffers for the clocks that reach only I/O cells and flip-flops.
    // nextpnr serves buffers in the reverse order of their creation and only
    // globals 0 to 7 reach block RAM clocks, so these must come from the
    // netlist, after which the buffers it inserts for the RAM clocks go first.
    DCCA ser_global   (.CLKI(ser_pll),   .CE(1'b1), .CLKO(clk_ser));
    DCCA ser90_global (.CLKI(ser90_pll), .CE(1'b1), .CLKO(clk_ser90));
    DCCA eth90_global (.CLKI(eth90_pll), .CE(1'b1), .CLKO(clk_eth90));

    // power-on reset
    wire por_request = ~rst_n_pin | ~core_locked | ~out_locked | ~eth_locked;
    wire ref_rst;
    reg  [10:0] settle;

    reset_sync ref_reset (.clk(ref_clk), .arst(por_request), .rst(ref_rst));

    always @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst)
            settle <= 11'd0;
        else if (!settle[10])
            settle <= settle + 11'd1;
    end

    assign por = ~settle[10];

    // domain resets
    // ser_request is the asynchronous request of a ser reset. The output
    // links take it too, each through a synchronizer of its own beside its
    // pins (output_path).
    assign ser_request = por | soft_reset[5];

    // rst_ser takes part in rst_out's request, so out is released three out
    // cycles after ser and the output cells run before the framer does.
    reset_sync core_reset (.clk(clk_core), .arst(por | soft_reset[4]), .rst(rst_core));
    reset_sync ser_reset  (.clk(clk_ser),  .arst(ser_request), .rst(rst_ser));
    reset_sync out_reset  (.clk(clk_out),  .arst(por | soft_reset[5] | rst_ser), .rst(rst_out));
    reset_sync eth_reset  (.clk(clk_eth),  .arst(por | soft_reset[6]), .rst(rst_eth));

    assign rst_rx_req = soft_reset[3:0];

endmodule
