# ==========================================================================
# bank.sby : bank channel against its mutant 7
# ==========================================================================

# The proof task must pass. free_release lets the reset rise without a
# clock edge, as in test mode, and unqualified compares read_data in every
# cycle: both must fail.

[tasks]
proof
free_release
unqualified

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
read_slang -j 1 --top sds_bank_miter sds_pkg.sv sds_clkgate.sv sg13g2_slgcp_1.sv sds_bank_original.sv sds_bank_mutant.sv sds_bank_miter.sv
chformal -remove a:src=sds_bank_original.sv:* a:src=sds_bank_mutant.sv:*
prep -top sds_bank_miter

[files]
core_reset.v
../../rtl/sds_pkg.sv
../../rtl/sds_clkgate.sv
../../build/formal/src/sg13g2_slgcp_1.sv

proof:
../../build/formal/src/bank_valid/sds_bank_original.sv
../../build/formal/src/bank_valid/sds_bank_mutant.sv
../../build/formal/src/bank_valid/sds_bank_miter.sv
--

free_release:
../../build/formal/src/bank_valid_free_release/sds_bank_original.sv
../../build/formal/src/bank_valid_free_release/sds_bank_mutant.sv
../../build/formal/src/bank_valid_free_release/sds_bank_miter.sv
--

unqualified:
../../build/formal/src/bank_valid_unqualified/sds_bank_original.sv
../../build/formal/src/bank_valid_unqualified/sds_bank_mutant.sv
../../build/formal/src/bank_valid_unqualified/sds_bank_miter.sv
--
