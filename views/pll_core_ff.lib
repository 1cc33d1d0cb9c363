/* ----------------------------------------------------------------------------
 * pll_core_ff.lib    Clock synthesizer timing at 0.77 V, 0 C
 * ---------------------------------------------------------------------------- */

library (pll_core_ff) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;

  /* units */
  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1nW";
  capacitive_load_unit (1, pf);

  /* thresholds */
  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library      : 1;

  /* defaults */
  default_cell_leakage_power : 0;
  default_fanout_load        : 1;
  default_inout_pin_cap      : 0;
  default_input_pin_cap      : 0;
  default_output_pin_cap     : 0;
  default_max_transition     : 0.320;

  /* operating point */
  nom_process     : 1;
  nom_temperature : 0;
  nom_voltage     : 0.77;
  voltage_map (VDDPLL, 0.77);
  voltage_map (VSSPLL, 0);
  operating_conditions (PVT_0P77V_0C) {
    process     : 1;
    temperature : 0;
    voltage     : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  /* templates */
  lu_table_template (delay_template_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.010, 0.020, 0.040, 0.080, 0.160, 0.320");
    index_2 ("0.00072, 0.00144, 0.00288, 0.00576, 0.01152, 0.02304, 0.04608");
  }

  /* bus types */
  type (pll_fbdiv_7) {
    base_type : array;
    data_type : bit;
    bit_width : 7;
    bit_from  : 6;
    bit_to    : 0;
    downto    : true;
  }
  type (pll_refdiv_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from  : 3;
    bit_to    : 0;
    downto    : true;
  }

  cell (pll_core) {
    area                : 484.0;
    is_macro_cell       : true;
    dont_use            : true;
    dont_touch          : true;
    cell_leakage_power  : 0;

    /* supplies */
    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type      : primary_power;
    }
    pg_pin (VSSPLL) {
      voltage_name : VSSPLL;
      pg_type      : primary_ground;
    }

    /* reference clock */
    pin (ref_clk) {
      direction          : input;
      clock              : true;
      capacitance        : 0.0030;
      max_transition     : 0.160;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* settings, sampled on the reference clock */
    pin (bypass) {
      direction          : input;
      capacitance        : 0.0012;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.150"); }
        fall_constraint (scalar) { values ("0.150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.060"); }
        fall_constraint (scalar) { values ("0.060"); }
      }
    }
    bus (fbdiv) {
      bus_type           : pll_fbdiv_7;
      direction          : input;
      capacitance        : 0.0012;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.150"); }
        fall_constraint (scalar) { values ("0.150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.060"); }
        fall_constraint (scalar) { values ("0.060"); }
      }
    }
    bus (refdiv) {
      bus_type           : pll_refdiv_4;
      direction          : input;
      capacitance        : 0.0012;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.150"); }
        fall_constraint (scalar) { values ("0.150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.060"); }
        fall_constraint (scalar) { values ("0.060"); }
      }
    }

    /* output clock; the arc is the bypass path */
    pin (clk_out) {
      direction          : output;
      max_capacitance    : 0.04608;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin  : "ref_clk";
        timing_sense : positive_unate;
        timing_type  : combinational;
        cell_rise (delay_template_7x7) {
          values ( \
            "0.0194, 0.0199, 0.0208, 0.0227, 0.0265, 0.0341, 0.0493", \
            "0.0198, 0.0203, 0.0212, 0.0231, 0.0269, 0.0345, 0.0497", \
            "0.0206, 0.0211, 0.0220, 0.0239, 0.0277, 0.0353, 0.0505", \
            "0.0222, 0.0227, 0.0236, 0.0255, 0.0293, 0.0369, 0.0521", \
            "0.0254, 0.0259, 0.0268, 0.0287, 0.0325, 0.0401, 0.0553", \
            "0.0318, 0.0323, 0.0332, 0.0351, 0.0389, 0.0465, 0.0617", \
            "0.0446, 0.0451, 0.0460, 0.0479, 0.0517, 0.0593, 0.0745" \
          );
        }
        cell_fall (delay_template_7x7) {
          values ( \
            "0.0186, 0.0190, 0.0199, 0.0216, 0.0250, 0.0318, 0.0455", \
            "0.0190, 0.0194, 0.0203, 0.0220, 0.0254, 0.0322, 0.0459", \
            "0.0198, 0.0202, 0.0211, 0.0228, 0.0262, 0.0330, 0.0467", \
            "0.0214, 0.0218, 0.0227, 0.0244, 0.0278, 0.0346, 0.0483", \
            "0.0246, 0.0250, 0.0259, 0.0276, 0.0310, 0.0378, 0.0515", \
            "0.0310, 0.0314, 0.0323, 0.0340, 0.0374, 0.0442, 0.0579", \
            "0.0438, 0.0442, 0.0451, 0.0468, 0.0502, 0.0570, 0.0707" \
          );
        }
        rise_transition (delay_template_7x7) {
          values ( \
            "0.0073, 0.0084, 0.0105, 0.0147, 0.0230, 0.0398, 0.0732", \
            "0.0076, 0.0087, 0.0108, 0.0150, 0.0233, 0.0401, 0.0735", \
            "0.0082, 0.0093, 0.0114, 0.0156, 0.0239, 0.0407, 0.0741", \
            "0.0094, 0.0105, 0.0126, 0.0168, 0.0251, 0.0419, 0.0753", \
            "0.0118, 0.0129, 0.0150, 0.0192, 0.0275, 0.0443, 0.0777", \
            "0.0166, 0.0177, 0.0198, 0.0240, 0.0323, 0.0491, 0.0825", \
            "0.0262, 0.0273, 0.0294, 0.0336, 0.0419, 0.0587, 0.0921" \
          );
        }
        fall_transition (delay_template_7x7) {
          values ( \
            "0.0066, 0.0076, 0.0095, 0.0132, 0.0208, 0.0358, 0.0659", \
            "0.0069, 0.0079, 0.0098, 0.0135, 0.0211, 0.0361, 0.0662", \
            "0.0075, 0.0085, 0.0104, 0.0141, 0.0217, 0.0367, 0.0668", \
            "0.0087, 0.0097, 0.0116, 0.0153, 0.0229, 0.0379, 0.0680", \
            "0.0111, 0.0121, 0.0140, 0.0177, 0.0253, 0.0403, 0.0704", \
            "0.0159, 0.0169, 0.0188, 0.0225, 0.0301, 0.0451, 0.0752", \
            "0.0255, 0.0265, 0.0284, 0.0321, 0.0397, 0.0547, 0.0848" \
          );
        }
      }
    }

    /* lock is asynchronous and has no arc */
    pin (lock) {
      direction          : output;
      max_capacitance    : 0.04608;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
    }
  }
}
