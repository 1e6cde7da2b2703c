// -----------------------------------------------------------------------------
// tb_dut.svh : hythe_top instance and board wiring
// -----------------------------------------------------------------------------

  hythe_top dut (
    .osc_25         (clk_osc),
    .board_reset_n  (board_reset_n),
    .led            (led),

    .rgmii0_rxc     (rgmii_rxc[0]),
    .rgmii0_rxd     (rgmii_rxd[0]),
    .rgmii0_rx_ctl  (rgmii_rx_ctl[0]),
    .rgmii0_txc     (rgmii_txc[0]),
    .rgmii0_txd     (rgmii_txd[0]),
    .rgmii0_tx_ctl  (rgmii_tx_ctl[0]),
    .mdio0_mdc      (phy_mdc[0]),
    .mdio0_mdio     (phy_mdio[0]),
    .phy0_reset_n   (phy_reset_n[0]),

    .rgmii1_rxc     (rgmii_rxc[1]),
    .rgmii1_rxd     (rgmii_rxd[1]),
    .rgmii1_rx_ctl  (rgmii_rx_ctl[1]),
    .rgmii1_txc     (rgmii_txc[1]),
    .rgmii1_txd     (rgmii_txd[1]),
    .rgmii1_tx_ctl  (rgmii_tx_ctl[1]),
    .mdio1_mdc      (phy_mdc[1]),
    .mdio1_mdio     (phy_mdio[1]),
    .phy1_reset_n   (phy_reset_n[1]),

    .usb_clk        (usb_clk),
    .usb_data       (usb_data),
    .usb_be         (usb_be),
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_reset_n    (usb_reset_n),

    .sram_clk       (sram_clk),
    .sram_address   (sram_address),
    .sram_data      (sram_data),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld    (sram_adv_ld),
    .sram_oe_n      (sram_oe_n)
  );

  // ===========================================================================
  // PHY management pins
  // ===========================================================================
  // The board pulls each MDIO line up. The PHY model instances carry only the
  // RGMII pins, so their management pins are connected here.
  for (genvar p = 0; p < 2; p++) begin : management
    pullup (phy_mdio[p]);

    assign phy[p].model.mdc      = phy_mdc[p];
    assign phy[p].model.mdio_pin = phy_mdio[p];
    assign phy_mdio[p]           = phy[p].model.mdio_drive ? phy[p].model.mdio_value : 1'bz;
  end
