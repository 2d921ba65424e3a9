`verilator_config

// Lint waivers

// scan_in is wired by the scan stitching after synthesis, so the RTL leaves it unread.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cfr_engine.sv" -match "Signal is not used: 'scan_in'"

// The delay line word holds 34 bits of sample and tags in the 64-bit register file, so the upper bits are never read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cfr_delay.sv" -match "Bits of signal are not used: 'read_data'[63:34]"

// The clock-gate cell model is a level-sensitive latch by design.
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_L.v"
