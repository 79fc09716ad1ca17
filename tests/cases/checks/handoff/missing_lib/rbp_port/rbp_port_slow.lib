library (rbp_port_slow) {
  cell ("rbp_port") {
    pin ("core_clk") { direction : input; }
    pin ("rx_ready") {
      timing () { related_pin : "core_clk"; cell_rise (scalar) { values ("90"); } }
    }
  }
}
