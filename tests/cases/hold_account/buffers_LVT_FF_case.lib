library (buffers_LVT_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0729;
    leakage_power () {
      value : 1340.0;
      related_pg_pin : VDD;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "12.5, 14.5", \
            "14, 16" \
          );
        }
        rise_transition (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "8, 8", \
            "8, 8" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "14.5, 16.5", \
            "16, 18" \
          );
        }
        fall_transition (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "8, 8", \
            "8, 8" \
          );
        }
      }
    }
  }
  cell (HB1xp67_ASAP7_75t_L) {
    area : 0.05832;
    leakage_power () {
      value : 500.0;
      related_pg_pin : VDD;
    }
    pin (A) {
      direction : input;
      capacitance : 0.3;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "22.5, 24.5", \
            "24, 26" \
          );
        }
        rise_transition (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "8, 8", \
            "8, 8" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "22.5, 24.5", \
            "24, 26" \
          );
        }
        fall_transition (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "8, 8", \
            "8, 8" \
          );
        }
      }
    }
  }
  cell (INVx1_ASAP7_75t_L) {
    area : 0.04374;
    leakage_power () {
      value : 100.0;
      related_pg_pin : VDD;
    }
    pin (A) {
      direction : input;
      capacitance : 0.4;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "7.5, 9.5", \
            "9, 11" \
          );
        }
        rise_transition (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "8, 8", \
            "8, 8" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "7.5, 9.5", \
            "9, 11" \
          );
        }
        fall_transition (delay_template_2x2) {
          index_1 ("5, 20");
          index_2 ("1, 2");
          values ( \
            "8, 8", \
            "8, 8" \
          );
        }
      }
    }
  }
}
