`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
// chains 16 and 17 are stitched by the flow, so their inputs have no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/emi_scan.sv" -match "*'scan_in'*"
