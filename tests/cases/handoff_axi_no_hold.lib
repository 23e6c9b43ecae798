/* etdfe_top at FF in the functional mode, with the hold arc of s_axi_wvalid left out */
library (etdfe_top) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("s_axi_bresp") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("s_axi_rresp") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("s_axi_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("s_axi_awaddr") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("s_axi_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("s_axi_wstrb") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("s_axi_araddr") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("ch0_in_i") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("ch0_in_q") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("ch0_obs_i") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("ch0_obs_q") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("ch1_in_i") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("ch1_in_q") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("ch1_obs_i") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("ch1_obs_q") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  cell ("etdfe_top") {
    area : 57134.0
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 4.5;
    }
    bus("s_axi_awaddr") {
      bus_type : s_axi_awaddr;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_awvalid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("s_axi_wdata") {
      bus_type : s_axi_wdata;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("s_axi_wstrb") {
      bus_type : s_axi_wstrb;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_wvalid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_bready") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("s_axi_araddr") {
      bus_type : s_axi_araddr;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_arvalid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_rready") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("ch0_in_i") {
      bus_type : ch0_in_i;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("ch0_in_q") {
      bus_type : ch0_in_q;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("ch0_in_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("ch0_in_slot") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("ch0_obs_i") {
      bus_type : ch0_obs_i;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("ch0_obs_q") {
      bus_type : ch0_obs_q;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("ch0_obs_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("ch1_in_i") {
      bus_type : ch1_in_i;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("ch1_in_q") {
      bus_type : ch1_in_q;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("ch1_in_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("ch1_in_slot") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("ch1_obs_i") {
      bus_type : ch1_obs_i;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    bus("ch1_obs_q") {
      bus_type : ch1_obs_q;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("ch1_obs_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
      bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-8.0"); }
        fall_constraint(scalar) { values("4.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("25.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_aclk") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_awready") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_wready") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_bvalid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_arready") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    pin("s_axi_rvalid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    bus("s_axi_bresp") {
      bus_type : s_axi_bresp;
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    bus("s_axi_rresp") {
      bus_type : s_axi_rresp;
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    bus("s_axi_rdata") {
      bus_type : s_axi_rdata;
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("450.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
  }
}
