# ==========================================================================
# fill.sby : fill unit against its mutant 10
# ==========================================================================

# The proof task must pass. valid_reset takes the reset from input_valid_q
# instead of input_addr_q and must fail.

[tasks]
proof
valid_reset

[options]
mode prove
multiclock on
timeout 150

# -l switches off the anytime schedule that sby asks of pdr, which is
# several times slower on these miters.
[engines]
abc pdr -l

# The copies' own assertions describe their neighbours and are removed, so
# that every input stays free.
[script]
read_verilog -formal core_reset.v
read_slang -j 1 --top sds_fill_miter sds_pkg.sv sds_clkgate.sv sg13g2_slgcp_1.sv sds_fill_original.sv sds_fill_mutant.sv sds_fill_miter.sv
chformal -remove a:src=sds_fill_original.sv:* a:src=sds_fill_mutant.sv:*
prep -top sds_fill_miter

[files]
core_reset.v
../../rtl/sds_pkg.sv
../../rtl/sds_clkgate.sv
../../build/formal/src/sg13g2_slgcp_1.sv

proof:
../../build/formal/src/fill_address/sds_fill_original.sv
../../build/formal/src/fill_address/sds_fill_mutant.sv
../../build/formal/src/fill_address/sds_fill_miter.sv
--

valid_reset:
../../build/formal/src/fill_valid/sds_fill_original.sv
../../build/formal/src/fill_valid/sds_fill_mutant.sv
../../build/formal/src/fill_valid/sds_fill_miter.sv
--
