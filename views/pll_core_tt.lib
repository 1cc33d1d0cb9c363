/* ----------------------------------------------------------------------------
 * pll_core_tt.lib    Clock synthesizer timing at 0.70 V, 25 C
 * ---------------------------------------------------------------------------- */

library (pll_core_tt) {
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
  nom_temperature : 25;
  nom_voltage     : 0.70;
  voltage_map (VDDPLL, 0.70);
  voltage_map (VSSPLL, 0);
  operating_conditions (PVT_0P7V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;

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
            "0.0265, 0.0272, 0.0285, 0.0311, 0.0363, 0.0466, 0.0674", \
            "0.0270, 0.0277, 0.0290, 0.0316, 0.0368, 0.0471, 0.0679", \
            "0.0280, 0.0287, 0.0300, 0.0326, 0.0378, 0.0481, 0.0689", \
            "0.0300, 0.0307, 0.0320, 0.0346, 0.0398, 0.0501, 0.0709", \
            "0.0340, 0.0347, 0.0360, 0.0386, 0.0438, 0.0541, 0.0749", \
            "0.0420, 0.0427, 0.0440, 0.0466, 0.0518, 0.0621, 0.0829", \
            "0.0580, 0.0587, 0.0600, 0.0626, 0.0678, 0.0781, 0.0989" \
          );
        }
        cell_fall (delay_template_7x7) {
          values ( \
            "0.0255, 0.0261, 0.0272, 0.0295, 0.0342, 0.0435, 0.0622", \
            "0.0260, 0.0266, 0.0277, 0.0300, 0.0347, 0.0440, 0.0627", \
            "0.0270, 0.0276, 0.0287, 0.0310, 0.0357, 0.0450, 0.0637", \
            "0.0290, 0.0296, 0.0307, 0.0330, 0.0377, 0.0470, 0.0657", \
            "0.0330, 0.0336, 0.0347, 0.0370, 0.0417, 0.0510, 0.0697", \
            "0.0410, 0.0416, 0.0427, 0.0450, 0.0497, 0.0590, 0.0777", \
            "0.0570, 0.0576, 0.0587, 0.0610, 0.0657, 0.0750, 0.0937" \
          );
        }
        rise_transition (delay_template_7x7) {
          values ( \
            "0.0098, 0.0113, 0.0141, 0.0198, 0.0312, 0.0540, 0.0996", \
            "0.0102, 0.0117, 0.0145, 0.0202, 0.0316, 0.0544, 0.1000", \
            "0.0110, 0.0125, 0.0153, 0.0210, 0.0324, 0.0552, 0.1008", \
            "0.0126, 0.0141, 0.0169, 0.0226, 0.0340, 0.0568, 0.1024", \
            "0.0158, 0.0173, 0.0201, 0.0258, 0.0372, 0.0600, 0.1056", \
            "0.0222, 0.0237, 0.0265, 0.0322, 0.0436, 0.0664, 0.1120", \
            "0.0350, 0.0365, 0.0393, 0.0450, 0.0564, 0.0792, 0.1248" \
          );
        }
        fall_transition (delay_template_7x7) {
          values ( \
            "0.0089, 0.0102, 0.0127, 0.0179, 0.0281, 0.0487, 0.0897", \
            "0.0093, 0.0106, 0.0131, 0.0183, 0.0285, 0.0491, 0.0901", \
            "0.0101, 0.0114, 0.0139, 0.0191, 0.0293, 0.0499, 0.0909", \
            "0.0117, 0.0130, 0.0155, 0.0207, 0.0309, 0.0515, 0.0925", \
            "0.0149, 0.0162, 0.0187, 0.0239, 0.0341, 0.0547, 0.0957", \
            "0.0213, 0.0226, 0.0251, 0.0303, 0.0405, 0.0611, 0.1021", \
            "0.0341, 0.0354, 0.0379, 0.0431, 0.0533, 0.0739, 0.1149" \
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
