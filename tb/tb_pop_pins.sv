// The top-level testbench with each port's pop waits in the snoop flood run counted at the partition's pins

module tb_pop_pins;

  import rbp_tb_pkg::*;

  tb_rbp_top u_bench ();

  int pending [4] = '{default: 0};
  bit [2:0] announced [4] = '{default: '0};
  int since_pop [4] = '{default: 0};
  int waiting [4] = '{default: 0};
  int longest [4] = '{default: 0};
  int pops [4] = '{default: 0};
  bit measuring_before = 0;
  int worst = 0;

  function automatic bit [1:0] pins(int p);
    case (p)
      0: return {u_bench.dut.u_port0.sched_avail, u_bench.dut.u_port0.sched_pop};
      1: return {u_bench.dut.u_port1.sched_avail, u_bench.dut.u_port1.sched_pop};
      2: return {u_bench.dut.u_port2.sched_avail, u_bench.dut.u_port2.sched_pop};
      default: return {u_bench.dut.u_port3.sched_avail, u_bench.dut.u_port3.sched_pop};
    endcase
  endfunction

  // The pins lag the scheduler. A sched_avail pulse in cycle c passes the top's input register and joins the
  // scheduler's count of announced pops in c + 2, and a pop decided in cycle d is on sched_pop in d + 1. In
  // cycle u the pins therefore give the decision of u - 1 and the count it was made on, the pulses up to u - 3
  // less the pops up to u - 1. A pop can't be decided with that count at zero, so one seen then fails the run.
  // The unit test's port offers its next pop two cycles after a decision, while a partition with pops in hand
  // has it counted in the very next cycle. A cycle is a read-edge wait, as the unit test counts it, when the
  // count is above zero, no pop is decided and the last decision is at least two cycles back; counting the
  // cycle right after a decision too gives one cycle more for every port that is never short of pops.
  always @(negedge u_bench.core_clk) begin
    if (!u_bench.core_rst_n) begin
      pending = '{default: 0};
      announced = '{default: '0};
      waiting = '{default: 0};
    end else begin
      for (int p = 0; p < 4; p++) begin
        bit [1:0] seen;
        seen = pins(p);
        pending[p] += announced[p][2];
        since_pop[p]++;
        if (seen[0]) begin
          if (pending[p] == 0) fail($sformatf("port %0d popped with no pop announced", p));
          else pending[p]--;
          if (u_bench.flood_measuring) pops[p]++;
          waiting[p] = 0;
          since_pop[p] = 0;
        end else if (pending[p] > 0 && since_pop[p] >= 2) begin
          waiting[p]++;
          if (u_bench.flood_measuring && waiting[p] > longest[p]) longest[p] = waiting[p];
        end
        announced[p] = {announced[p][1:0], seen[1]};
      end
    end

    if (u_bench.flood_measuring && !measuring_before) begin
      longest = '{default: 0};
      pops = '{default: 0};
    end
    if (!u_bench.flood_measuring && measuring_before) begin
      int ports;
      int limit;
      ports = u_bench.flood_ports;
      limit = 4 * (ports - 1) + 2;
      for (int p = 0; p < ports; p++) begin
        $display("- %0d ports at the pins: port %0d popped %0d times, longest read-edge wait %0d cycles", ports, p,
                 pops[p], longest[p]);
        if (longest[p] > limit)
          fail($sformatf("port %0d waited %0d cycles for a read edge in the flood of %0d ports, more than %0d", p,
                         longest[p], ports, limit));
        if (longest[p] > worst) worst = longest[p];
      end
      if (ports == 4) $display("FIGURE pop_wait_pins %0d", worst);
    end
    measuring_before = u_bench.flood_measuring;
  end

endmodule
