include tools/tools.mk

.PHONY: macro-off-grid

# one bank macro of the globally placed database moved 12 nm off the track grid
macro-off-grid:
	CASE_DB=build/btb/global_place/btb.odb CASE_MACRO='gen_bank[2].u_bank.u_mem_high.u_macro' CASE_DX_NM=12 \
	  $(PNR_RUN) tests/cases/macro_move.tcl
