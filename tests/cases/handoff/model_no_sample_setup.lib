library (courser_fft_long_range_tt) {
  comment : "Bad case of scripts/model_table.py. The long_range TT model of run r06 (commit b56e995), trimmed to nine pins, without the setup arcs of the sample inputs. No port path starts or ends at a macro.";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1mA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;


  nom_process                    : 1.0;
  nom_temperature                : 25.0;
  nom_voltage                    : 0.70;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }

  cell ("courser_fft") {
    area : 21479.537 
    is_macro_cell : true;
    pin("clk_fab") {
      direction : input;
      clock : true;
      capacitance : 0.7619;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("173.28087");
        }
        cell_fall(scalar) {
          values("185.98456");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("313.52744");
        }
        cell_fall(scalar) {
          values("344.53595");
        }
      }
    }
    pin("clk_lr") {
      direction : input;
      clock : true;
      capacitance : 2.7600;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("26.57905");
        }
        cell_fall(scalar) {
          values("26.62787");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("352.45346");
        }
        cell_fall(scalar) {
          values("400.40756");
        }
      }
    }
    pin("ahb_hsel") {
      direction : input;
      capacitance : 0.9547;
      timing() {
        related_pin : "clk_fab";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("168.43311");
        }
        fall_constraint(scalar) {
          values("164.02840");
        }
      }
      timing() {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-8.83330");
        }
        fall_constraint(scalar) {
          values("-12.79934");
        }
      }
    }
    pin("ahb_hreadyout") {
      direction : output;
      capacitance : 0.2257;
      timing() {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("520.45819,523.21967,528.25702,537.87927,556.94275,594.94672,670.87152");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("9.80657,14.75397,24.95863,45.96667,88.71914,174.86577,347.43182");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("515.54272,518.13501,522.60199,530.79456,546.70807,578.36688,641.62732");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("8.84930,12.75378,20.65800,36.87175,70.11826,137.38893,272.56012");
        }
      }
    }
    pin("m_axis_tready") {
      direction : input;
      capacitance : 3.5062;
      timing() {
        related_pin : "clk_fab";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("122.10294");
        }
        fall_constraint(scalar) {
          values("95.97522");
        }
      }
      timing() {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("98.61710");
        }
        fall_constraint(scalar) {
          values("112.65961");
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      capacitance : 11.3227;
      timing() {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("404.58176,407.33249,412.36005,421.97290,441.03806,479.04514,554.96954");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("9.65010,14.61300,24.85671,45.90677,88.68782,174.85587,347.43201");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("402.10004,404.69125,409.15338,417.34241,433.25891,464.92847,528.19104");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("8.72500,12.65613,20.59013,36.83891,70.09939,137.38573,272.56000");
        }
      }
    }
    pin("sample_pixel_start") {
      direction : input;
      capacitance : 12.5645;
      timing() {
        related_pin : "clk_lr";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("245.71150");
        }
        fall_constraint(scalar) {
          values("249.12842");
        }
      }
    }
    pin("sample_ready") {
      direction : output;
      capacitance : 9.9631;
      timing() {
        related_pin : "clk_lr";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("447.47513,450.26260,455.32584,464.97394,484.03314,522.02924,597.95502");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("10.19874,15.10945,25.21637,46.11932,88.79988,174.89122,347.43137");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("446.07806,448.72461,453.25577,461.48257,477.38263,509.03677,572.29779");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("9.38996,13.28313,21.06036,37.13662,70.25043,137.42526,272.56204");
        }
      }
    }
    pin("sample_valid") {
      direction : input;
      capacitance : 14.0072;
      timing() {
        related_pin : "clk_lr";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("241.01024");
        }
        fall_constraint(scalar) {
          values("235.52829");
        }
      }
    }
  }

}
