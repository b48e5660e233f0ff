{
  "banned_cells": [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_mux2_1"
  ],
  "capacitance_factor": {
    "Metal1": 1.1,
    "Metal2": 1.1,
    "Metal3": 1.1,
    "Metal4": 1.1,
    "Metal5": 1.1,
    "TopMetal1": 1.06,
    "TopMetal2": 1.06
  },
  "corners": [
    "slow_1p08V_125C",
    "typ_1p20V_25C",
    "fast_1p32V_m40C"
  ],
  "layer_rc_layers": [
    "Metal1",
    "Metal2",
    "Metal3",
    "Metal4",
    "Metal5"
  ],
  "wire_rc_factor": 1.1
}
