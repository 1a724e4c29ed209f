// ============================================================================
// rcu_port_dump.sv                 Block ports of a bench run, as a VCD
// ============================================================================

module rcu_port_dump;

  string file_name;

  initial begin
    if (!$value$plusargs("port_vcd=%s", file_name))
      file_name = "ports.vcd";
    $dumpfile(file_name);
    $dumpvars(0, rcu_tb.dut.clk, rcu_tb.dut.rst_n, rcu_tb.dut.in_data, rcu_tb.dut.in_tag,
              rcu_tb.dut.in_valid, rcu_tb.dut.in_ready, rcu_tb.dut.out_data, rcu_tb.dut.out_valid,
              rcu_tb.dut.out_ready, rcu_tb.dut.test_mode, rcu_tb.dut.scan_en, rcu_tb.dut.scan_in,
              rcu_tb.dut.scan_out, rcu_tb.dut.mbist_start, rcu_tb.dut.mbist_done, rcu_tb.dut.mbist_fail);
  end

endmodule
