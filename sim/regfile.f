models/fakeregfile_128x64.sv
models/fakeram_256x64.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/mod_sync.sv
rtl/mod_clock_gate.sv
rtl/regfile/mod_sram_128x64.sv
rtl/mod_sram_256x64.sv
rtl/mod_ingest.sv
rtl/mod_config.sv
rtl/mod_bank_select.sv
rtl/mod_ebuf.sv
rtl/mod_split.sv
rtl/regfile/mod_shaper.sv
rtl/mod_align.sv
rtl/mod_skew_fir.sv
rtl/mod_iqcomp.sv
rtl/mod_mbus_pipe.sv
rtl/anatase_mod.sv
