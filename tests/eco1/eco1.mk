# Bench checks of release 1.1 on the patched tree

# The bench at 8 and 32 dies on the patched RTL and bench
ECO1_SIZES_DIR := $(ECO1_DIR)/bench-sizes

eco1-bench-sizes: $(ECO1_SRC)/.patched
	@$(MAKE) --no-print-directory bench-sizes SIZES_DIR=$(ECO1_SIZES_DIR) SIZES_RUNS=$(ECO1_SRC)/tb/runs.txt \
	    SIZES_SOURCES="$(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG) \
	    $$(cat $(ECO1_SRC)/rtl/files.f $(ECO1_SRC)/rtl/ihp/files.f $(ECO1_SRC)/tb/files.f | sed 's#^#$(ECO1_SRC)/#')"

.PHONY: eco1-bench-sizes
