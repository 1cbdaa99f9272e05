library (vrd_func_TT) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  voltage_map("VDD", 0.7);
  voltage_map("VSS", 0.0);
  type (s_axil_awaddr_bits) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (vrd) {
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("tck") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("tdi") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "tck";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("35.0");
        }
        fall_constraint(scalar) {
          values("35.0");
        }
      }
    }
    pin("tdo") {
      direction : output;
      timing() {
        related_pin : "tck";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("180.0");
        }
        cell_fall(scalar) {
          values("180.0");
        }
        rise_transition(scalar) {
          values("20.0");
        }
        fall_transition(scalar) {
          values("20.0");
        }
      }
    }
    bus("s_axil_awaddr") {
      bus_type : s_axil_awaddr_bits;
      direction : input;
      capacitance : 0.6;
    }
  }
}
