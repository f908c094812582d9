# Tool commands and kit views for the rest of the build

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Tools
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# $(SYNTH_RUN) SCRIPT.tcl [KEY=VALUE ...], log on standard error
SYNTH_RUN = $(SYNTH_TOOL)

# $(PNR_RUN) SCRIPT.tcl, with OpenROAD commands; ends when the script does
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# $(SIM_RUN) -f FILES.f [MODEL.c] --top TB --seed N, exits 1 on an error or a failed assertion
SIM_RUN = $(SIM_TOOL) sim

# $(SIM_BENCH) -f FILES.f --top TB --seed N: an RTL bench on one thread. The kit's SRAM models
# report hold failures at every zero-delay edge, so their timing checks are off, as in Verilator.
SIM_BENCH = $(SIM_RUN) --threads 1 --build-threads 1 -nospecify

# $(SIM_DEFINE)NAME=VALUE defines a macro for the sources
SIM_DEFINE = +define+

# $(EQUIV_RUN) JOB.yaml, run in the job's own folder; exits 0 only on a proof
EQUIV_RUN = $(EQUIV_TOOL) --config

# Synthesis and equivalence of nce_top: KEY=VALUE words as in the scripts' first lines
SYNTH_SCRIPT = tools/synth.tcl
EQUIV_SCRIPT = tools/equiv.sh
SYNTH = $(SYNTH_RUN) $(SYNTH_SCRIPT)

# $(SYNTH_CELLS) TOP [--sdc FILE] -o OUT.v FILES: one small module mapped alone to the IHP cells at the slow
# corner, for an ECO's patch logic. The cells barred are those of the synthesis script.
SYNTH_CELLS_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* \
                       sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
SYNTH_CELLS = $(SYNTH_TOOL) --lib $(IHP_CELL_LIB_SLOW) --lef $(IHP_TECH_LEF) --same-polarity --threads $(THREADS) \
              $(foreach cell,$(SYNTH_CELLS_DONT_USE),--dont-use '$(cell)') --top
EQUIV = $(EQUIV_SCRIPT)

# IHP SG13G2
IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_TECH_LEF = $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
IHP_CELL_LEF = $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IHP_CELL_GDS = $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
IHP_CELL_VERILOG = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IHP_CELL_LIB_SLOW = $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_CELL_LIB_TYP = $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IHP_CELL_LIB_FAST = $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

IHP_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_SRAM_LEF = $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lef/$(sram).lef)
IHP_SRAM_GDS = $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/gds/$(sram).gds)
IHP_SRAM_VERILOG = $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/verilog/$(sram).v) \
                   $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IHP_SRAM_LIB_SLOW = $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
IHP_SRAM_LIB_TYP = $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
IHP_SRAM_LIB_FAST = $(foreach sram,$(IHP_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

IHP_LEF = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_SRAM_LEF)
IHP_LIB_SLOW = $(IHP_CELL_LIB_SLOW) $(IHP_SRAM_LIB_SLOW)
IHP_LIB_TYP = $(IHP_CELL_LIB_TYP) $(IHP_SRAM_LIB_TYP)
IHP_LIB_FAST = $(IHP_CELL_LIB_FAST) $(IHP_SRAM_LIB_FAST)

# Release 1.7 holds its descriptor queue in one single-port macro
IHP_Q1P_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_Q1P_LEF = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(foreach sram,$(IHP_Q1P_SRAMS),$(IHP_REF)/sg13g2_sram/lef/$(sram).lef)
IHP_Q1P_GDS = $(IHP_CELL_GDS) $(foreach sram,$(IHP_Q1P_SRAMS),$(IHP_REF)/sg13g2_sram/gds/$(sram).gds)
IHP_Q1P_VERILOG = $(foreach sram,$(IHP_Q1P_SRAMS),$(IHP_REF)/sg13g2_sram/verilog/$(sram).v) \
                  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IHP_Q1P_LIB_SLOW = $(IHP_CELL_LIB_SLOW) $(foreach sram,$(IHP_Q1P_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
IHP_Q1P_LIB_TYP = $(IHP_CELL_LIB_TYP) $(foreach sram,$(IHP_Q1P_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
IHP_Q1P_LIB_FAST = $(IHP_CELL_LIB_FAST) $(foreach sram,$(IHP_Q1P_SRAMS),$(IHP_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# sky130 reference
SKY130_REF = $(PDK_ROOT)/sky130A/libs.ref
SKY130_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
SKY130_TECH_LEF = $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SKY130_CELL_LEF = $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SKY130_CELL_VERILOG = $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                      $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SKY130_CELL_LIB_SLOW = $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY130_CELL_LIB_TYP = $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SKY130_CELL_LIB_FAST = $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

SKY130_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_SRAM_LEF = $(foreach sram,$(SKY130_SRAMS),$(SKY130_REF)/sky130_sram_macros/lef/$(sram).lef)
SKY130_SRAM_VERILOG = $(foreach sram,$(SKY130_SRAMS),$(SKY130_REF)/sky130_sram_macros/verilog/$(sram).v)
# The SRAMs have a typical view only, which every corner has to use.
SKY130_SRAM_LIB_TYP = $(foreach sram,$(SKY130_SRAMS),$(SKY130_REF)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)

SKY130_LEF = $(SKY130_TECH_LEF) $(SKY130_CELL_LEF) $(SKY130_SRAM_LEF)
SKY130_LIB_SLOW = $(SKY130_CELL_LIB_SLOW) $(SKY130_SRAM_LIB_TYP)
SKY130_LIB_TYP = $(SKY130_CELL_LIB_TYP) $(SKY130_SRAM_LIB_TYP)
SKY130_LIB_FAST = $(SKY130_CELL_LIB_FAST) $(SKY130_SRAM_LIB_TYP)
