// Roseslug-TRK chip: pad ring around the logic core.
module roseslug_trk (
  // WEST
  input  logic       l1_rxclk,
  input  logic [7:0] l1_data,
  input  logic       l2_rxclk,
  input  logic [7:0] l2_data,
  // EAST
  output logic       meas_clk,
  output logic [7:0] meas_data,
  output logic       meas_frame,
  // SOUTH
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       ring_in,
  output logic       ring_out,
  // NORTH
  input  logic       core_rst_n,
  input  logic       l1_rst_n,
  input  logic       l2_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Pad supply pins are not in the logic view; the floorplan connects them to the pad ring.

  // WEST PADS
  logic       l1_rxclk_core;
  logic [7:0] l1_data_core;
  logic       l2_rxclk_core;
  logic [7:0] l2_data_core;

  sg13g2_IOPadIn u_pad_l1_rxclk (.pad(l1_rxclk), .p2c(l1_rxclk_core));
  sg13g2_IOPadIn u_pad_l1_data [7:0] (.pad(l1_data), .p2c(l1_data_core));
  sg13g2_IOPadIn u_pad_l2_rxclk (.pad(l2_rxclk), .p2c(l2_rxclk_core));
  sg13g2_IOPadIn u_pad_l2_data [7:0] (.pad(l2_data), .p2c(l2_data_core));

  // EAST PADS
  logic       meas_clk_core;
  logic [7:0] meas_data_core;
  logic       meas_frame_core;

  sg13g2_IOPadOut30mA u_pad_meas_clk (.pad(meas_clk), .c2p(meas_clk_core));
  sg13g2_IOPadOut30mA u_pad_meas_data [7:0] (.pad(meas_data), .c2p(meas_data_core));
  sg13g2_IOPadOut30mA u_pad_meas_frame (.pad(meas_frame), .c2p(meas_frame_core));

  // SOUTH PADS
  logic core_clk_core;
  logic ring_clk_core;
  logic ring_in_core;
  logic ring_out_core;

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_core));
  sg13g2_IOPadOut30mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_core));

  // NORTH PADS
  logic       core_rst_n_core;
  logic       l1_rst_n_core;
  logic       l2_rst_n_core;
  logic       ring_rst_n_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [7:0] scan_in_core;
  logic [7:0] scan_out_core;

  sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_core));
  sg13g2_IOPadIn u_pad_l1_rst_n (.pad(l1_rst_n), .p2c(l1_rst_n_core));
  sg13g2_IOPadIn u_pad_l2_rst_n (.pad(l2_rst_n), .p2c(l2_rst_n_core));
  sg13g2_IOPadIn u_pad_ring_rst_n (.pad(ring_rst_n), .p2c(ring_rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_in [7:0] (.pad(scan_in), .p2c(scan_in_core));
  sg13g2_IOPadOut30mA u_pad_scan_out [7:0] (.pad(scan_out), .c2p(scan_out_core));

  // SUPPLY PADS
  // One core pair and one I/O pair on every edge, and further core pairs
  // spread along each edge, so that no pad carries more than a few tens of
  // milliamperes into the core ring.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_extra [2:0] ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_extra [2:0] ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_extra [3:0] ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_extra [3:0] ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_extra [3:0] ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_extra [3:0] ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_extra [3:0] ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_extra [3:0] ();

  // LOGIC CORE
  trk_core u_core (
    .core_clk   (core_clk_core),
    .ring_clk   (ring_clk_core),
    .l1_rxclk   (l1_rxclk_core),
    .l2_rxclk   (l2_rxclk_core),
    .core_rst_n (core_rst_n_core),
    .l1_rst_n   (l1_rst_n_core),
    .l2_rst_n   (l2_rst_n_core),
    .ring_rst_n (ring_rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core),
    .l1_data    (l1_data_core),
    .l2_data    (l2_data_core),
    .ring_in    (ring_in_core),
    .ring_out   (ring_out_core),
    .meas_clk   (meas_clk_core),
    .meas_data  (meas_data_core),
    .meas_frame (meas_frame_core)
  );

endmodule
