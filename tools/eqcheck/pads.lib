/* Logic of the pad cells for the equivalence job alone. The checker takes any cell that the kit's
   Liberty marks as a pad for a box, which would cut test_mode_i and scan_en_i off from the core
   and leave the job's constants without effect. */
library (yreka_sfr_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);

  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }

  cell (sg13g2_IOPadOut30mA) {
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }

  cell (sg13g2_IOPadVdd) { area : 0; }
  cell (sg13g2_IOPadVss) { area : 0; }
  cell (sg13g2_IOPadIOVdd) { area : 0; }
  cell (sg13g2_IOPadIOVss) { area : 0; }
}
