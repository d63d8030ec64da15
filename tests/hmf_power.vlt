`verilator_config
tracing_off -scope "hmf_power_tb.*"
tracing_on -scope "hmf_power_tb.bench.dut.*"
tracing_off -scope "hmf_power_tb.bench.dut.*.i_SRAM_*"
tracing_off -scope "hmf_power_tb.bench.dut.*.probe_*"
