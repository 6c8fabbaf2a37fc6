# Programs of the flow and the commands that run them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
VERILATOR ?= verilator
YOSYS ?= yosys

# Other jobs run on the same machine, so every run takes a fixed number of threads.
THREADS ?= 4

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Versions, which the stamps of the stages take as inputs
SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell $(PNR) --version)
SIM_VERSION = $(shell $(SIM) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl

# $(call synthesize,DIR) writes DIR/$(TOP).v, its reports, the per-unit cell count and the
# stages that guide the equivalence check.
define synthesize
mkdir -p $(1)
rm -rf $(1)/stages $(1)/$(TOP).v
$(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(RTL_LIST) $(SYNTH_SDC) $(1) $(THREADS) > $(1)/synth.log 2>&1 \
    || { tail -n 20 $(1)/synth.log; exit 1; }
grep -h 'FLOW-040' $(1)/synth.log
cat $(1)/worst_slack.txt
endef

# Netlist of a layout database
# $(call netlist_from_db,DB,NETLIST)
define netlist_from_db
printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) | $(PNR) -no_init -threads $(THREADS) -exit /dev/stdin > $(2).log 2>&1 \
    || { tail -n 20 $(2).log; exit 1; }
endef

# Equivalence
EQUIV_FILES = tools/eqcheck/pdc.yaml.in tools/eqcheck/drop_ports.py

# $(call prove_equivalence,NETLIST,DIR,STAGES) proves NETLIST equal to the RTL in DIR. The checker
# refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. The scan outputs come off both sides and scan_en is held low.
define prove_equivalence
rm -rf $(2)/in $(2)/job.yaml $(2)/report.json $(2)/eqcheck.log
mkdir -p $(2)/in
$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --hierarchical --remove-port scan_out \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v -f $(RTL_LIST) > $(2)/ref.log 2>&1 \
    || { tail -n 20 $(2)/ref.log; exit 1; }
python3 tools/eqcheck/drop_ports.py $(TOP) $(1) $(2)/in/net.v scan_out
cp -r $(3) $(2)/in/stages
sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck/pdc.yaml.in > $(2)/job.yaml
cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -n 5 run.log; exit $$status
endef

# Clock tree builder
# Left to itself the builder spends skew on timing; the bound keeps the port registers within the
# sign-off window of the mean clock arrival. -latency_as_skew builds the schedule that the layout
# sets on the capture registers' clock pins (flow/settings.tcl, CAPTURE_CLOCK_LATE), and the bound
# leaves room for it. At 0.5 ns the builder held the bound by padding the early branches with
# delay, three levels deeper on every path (1,727 buffers, 1.55 to 2.37 ns), for 1.6 mW more on
# the workload. At 0.6 ns the same netlist gets 1,635 buffers and 0.99 to 1.94 ns.
CTS_ARGS ?= -max_skew 0.6 -latency_as_skew
