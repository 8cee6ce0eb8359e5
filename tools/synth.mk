TOP ?= demapper
THREADS ?= 3

# PARAMS overrides parameters of the top for trial runs, as CANDIDATES=8
PARAMS ?=

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

design_files = $(shell python3 scripts/design_files.py $(1))
RTL_FILES ?= $(call design_files,files)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files: design.json is missing or lists none)
endif

# slow corner libraries
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LVT := SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
    AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
SS_SLVT := SIMPLE_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
    AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
MACRO_LIB := $(ASAP7_NLDM)/fakeregfile_128x64.lib
SYNTH_LIBS := $(addprefix $(ASAP7_NLDM)/asap7sc7p5t_,$(SS_LVT) $(SS_SLVT)) $(MACRO_LIB)

# DFFHQx4 has no scan twin, scan flops come in after placement, and the
# placement flow bars the small drive strengths against congestion
DONT_USE := DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# units that keep their borders
KEEP_UNITS := frame_lock deskew overhead_gmp compactor gearbox transcoder lane_distributor

# synthesis
SYNTH_DIR := build/synth

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/synth.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_PARAMS="$(PARAMS)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_KEEP="$(KEEP_UNITS)" SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|SDC-00[0-9]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/unit_slack.txt

# the placement flow names the netlist by its absolute path
$(CURDIR)/$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/$(TOP).v ;

# equivalence of a netlist with the RTL
# EQ_NETLIST may name a later netlist of the flow; EQ_SCAN=1 for one with scan
# flops swapped in and chains stitched.
EQ_DIR := build/eq
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_SCAN ?= 0
EQ_WALL ?= 3600
EQ_LIBS := $(SYNTH_LIBS) $(addprefix $(ASAP7_NLDM)/asap7sc7p5t_,SEQ_SLVT_SS_nldm_220123.lib \
    $(subst LVT,RVT,$(SS_LVT)))
EQ_SCAN_WORDS := $(if $(filter 1,$(EQ_SCAN)),--constant scan_en=0 --remove-output scan_out \
    --ignore-cell TAPCELL_ASAP7_75t_R --ignore-cell TAPCELL_ASAP7_75t_L)

# the job is written anew on every call, since EQ_NETLIST and EQ_SCAN can change
.PHONY: equivalence equivalence-job
equivalence-job: $(EQ_NETLIST) $(RTL_FILES)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -G ,$(PARAMS)) \
	    $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.v.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --folder $(EQ_DIR) --top $(TOP) --netlist $(EQ_NETLIST) \
	    $(if $(wildcard $(EQ_HINTS)),--hints $(EQ_HINTS)) $(addprefix --lib ,$(EQ_LIBS)) \
	    --clock line_clk --clock ring_clk --wall $(EQ_WALL) --threads $(THREADS) $(EQ_SCAN_WORDS)

# eqcheck refuses paths through links, so it runs in the resolved folder
equivalence: equivalence-job
	cd "$$(readlink -f $(EQ_DIR))" || exit 1; start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 5 eqcheck.log; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 0 ]

# four-state simulation of the testbench
# the kit ships Verilog models of its RVT cells only. The instantiated clock
# gates and the reset bypass cells are LVT, so a copy of their models is
# renamed at run time.
XSIM_DIR := build/xsim
XSIM_SEED ?= 1
XSIM_ARGS ?= +test=ring_access
XSIM_EXTRA ?=
BENCH_TOP = $(call design_files,bench.top)
BENCH_FILES = $(call design_files,bench.files)
MACRO_MODELS ?= tb/models/fakeregfile_128x64.sv
SEQ_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: xsim
xsim:
	mkdir -p $(XSIM_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SEQ_MODELS) > $(XSIM_DIR)/seq_lvt_cells.v
	poppy sim -nospecify -v $(XSIM_DIR)/seq_lvt_cells.v $(RTL_FILES) \
	    $(filter-out $(RTL_FILES),$(MACRO_MODELS) $(BENCH_FILES)) scripts/x_after_reset.sv $(XSIM_EXTRA) \
	    --top $(BENCH_TOP) --seed $(XSIM_SEED) $(XSIM_ARGS) > $(XSIM_DIR)/sim.log 2>&1 \
	    || { tail -n 20 $(XSIM_DIR)/sim.log; exit 1; }
	grep -E 'x_after_reset|BENCH' $(XSIM_DIR)/sim.log | tail -n 5
	grep -q 'x_after_reset: pass' $(XSIM_DIR)/sim.log

# the checker must refuse a design whose control output stays unknown
.PHONY: xsim-cases
xsim-cases:
	mkdir -p $(XSIM_DIR)
	! poppy sim tests/cases/x_after_reset_bad.sv scripts/x_after_reset.sv --top x_after_reset_bad_tb \
	    > $(XSIM_DIR)/bad.log 2>&1
	grep -m 1 'x_after_reset: pcs_valid is' $(XSIM_DIR)/bad.log

# The four-state run of sign-off adds the ring node's handshake check, which
# must refuse an acknowledge that holds its own unknown value, as a toggle on
# each capture would.
HANDSHAKE_XSIM = XSIM_ARGS=+test=line_reset XSIM_EXTRA=eco/status/x_handshake.sv
XSIM_BAD := build/xsim_bad
.PHONY: xsim-handshake xsim-handshake-cases
xsim-handshake:
	$(MAKE) xsim $(HANDSHAKE_XSIM)
	grep 'x_handshake' $(XSIM_DIR)/sim.log | tail -n 3
	grep -q 'x_handshake: pass' $(XSIM_DIR)/sim.log

xsim-handshake-cases:
	rm -rf $(XSIM_BAD)
	mkdir -p $(XSIM_BAD)
	cp -r rtl $(XSIM_BAD)/
	sed -i 's/^      acknowledge <= request_line;/      acknowledge <= acknowledge ^ capture;/' $(XSIM_BAD)/rtl/ring_node.sv
	grep -q 'acknowledge <= acknowledge ^ capture' $(XSIM_BAD)/rtl/ring_node.sv
	! $(MAKE) xsim XSIM_DIR=$(XSIM_BAD)/xsim RTL_FILES="$(patsubst rtl/%,$(XSIM_BAD)/rtl/%,$(RTL_FILES))" \
	  $(HANDSHAKE_XSIM) > $(XSIM_BAD)/xsim.log 2>&1 || ! grep -q 'x_handshake: pass' $(XSIM_BAD)/xsim/sim.log
	grep -m 1 'x_handshake: request' $(XSIM_BAD)/xsim/sim.log
