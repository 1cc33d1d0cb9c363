/* ----------------------------------------------------------------------------
 * pll_core_ss.lib    Clock synthesizer timing at 0.63 V, 100 C
 * ---------------------------------------------------------------------------- */

library (pll_core_ss) {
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
  nom_temperature : 100;
  nom_voltage     : 0.63;
  voltage_map (VDDPLL, 0.63);
  voltage_map (VSSPLL, 0);
  operating_conditions (PVT_0P63V_100C) {
    process     : 1;
    temperature : 100;
    voltage     : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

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
            "0.0356, 0.0364, 0.0382, 0.0416, 0.0485, 0.0623, 0.0900", \
            "0.0362, 0.0370, 0.0388, 0.0422, 0.0491, 0.0629, 0.0906", \
            "0.0374, 0.0382, 0.0400, 0.0434, 0.0503, 0.0641, 0.0918", \
            "0.0398, 0.0406, 0.0424, 0.0458, 0.0527, 0.0665, 0.0942", \
            "0.0446, 0.0454, 0.0472, 0.0506, 0.0575, 0.0713, 0.0990", \
            "0.0542, 0.0550, 0.0568, 0.0602, 0.0671, 0.0809, 0.1086", \
            "0.0734, 0.0742, 0.0760, 0.0794, 0.0863, 0.1001, 0.1278" \
          );
        }
        cell_fall (delay_template_7x7) {
          values ( \
            "0.0341, 0.0349, 0.0364, 0.0396, 0.0458, 0.0582, 0.0831", \
            "0.0347, 0.0355, 0.0370, 0.0402, 0.0464, 0.0588, 0.0837", \
            "0.0359, 0.0367, 0.0382, 0.0414, 0.0476, 0.0600, 0.0849", \
            "0.0383, 0.0391, 0.0406, 0.0438, 0.0500, 0.0624, 0.0873", \
            "0.0431, 0.0439, 0.0454, 0.0486, 0.0548, 0.0672, 0.0921", \
            "0.0527, 0.0535, 0.0550, 0.0582, 0.0644, 0.0768, 0.1017", \
            "0.0719, 0.0727, 0.0742, 0.0774, 0.0836, 0.0960, 0.1209" \
          );
        }
        rise_transition (delay_template_7x7) {
          values ( \
            "0.0124, 0.0143, 0.0181, 0.0257, 0.0409, 0.0713, 0.1322", \
            "0.0129, 0.0148, 0.0186, 0.0262, 0.0414, 0.0718, 0.1327", \
            "0.0139, 0.0158, 0.0196, 0.0272, 0.0424, 0.0728, 0.1337", \
            "0.0159, 0.0178, 0.0216, 0.0292, 0.0444, 0.0748, 0.1357", \
            "0.0199, 0.0218, 0.0256, 0.0332, 0.0484, 0.0788, 0.1397", \
            "0.0279, 0.0298, 0.0336, 0.0412, 0.0564, 0.0868, 0.1477", \
            "0.0439, 0.0458, 0.0496, 0.0572, 0.0724, 0.1028, 0.1637" \
          );
        }
        fall_transition (delay_template_7x7) {
          values ( \
            "0.0112, 0.0129, 0.0163, 0.0232, 0.0369, 0.0642, 0.1190", \
            "0.0117, 0.0134, 0.0168, 0.0237, 0.0374, 0.0647, 0.1195", \
            "0.0127, 0.0144, 0.0178, 0.0247, 0.0384, 0.0657, 0.1205", \
            "0.0147, 0.0164, 0.0198, 0.0267, 0.0404, 0.0677, 0.1225", \
            "0.0187, 0.0204, 0.0238, 0.0307, 0.0444, 0.0717, 0.1265", \
            "0.0267, 0.0284, 0.0318, 0.0387, 0.0524, 0.0797, 0.1345", \
            "0.0427, 0.0444, 0.0478, 0.0547, 0.0684, 0.0957, 0.1505" \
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
