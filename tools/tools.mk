# Tool commands for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
THREADS ?= 4

# Slow-corner views of ASAP7, standard cells first (they set ps and fF), macros last
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT RVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# Flip-flops without a scan twin, latches and scan cells stay out of the mapped netlist, because scan
# flops replace the plain ones in layout. The weak xp cells are barred as in layout.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# The half-drive XOR and XNOR gates stay usable: a fifth smaller than the x2 ones, they suit the CRC and
# FEC trees, and layout repair sizes them up where a path needs it
SYNTH_FREED := XOR2xp5_* XNOR2xp5_*

# Folder that holds the port-budget helper the constraints source
SIGNOFF_SDC_DIR ?= /opt/signoff

# $(call synthesize,TOP,SDC,OUT,FILES,PARAMETERS,KEEP)
synthesize = SYNTH_TOP='$1' SYNTH_SDC='$2' SYNTH_OUT='$3' SYNTH_FILES='$4' SYNTH_PARAMETERS='$5' \
  SYNTH_KEEP='$6' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_FREED='$(SYNTH_FREED)' \
  SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' SYNTH_THREADS='$(THREADS)' \
  $(GATESYN) tools/synth.tcl > $3/synth.log 2>&1 || { tail -n 30 $3/synth.log; exit 1; }; \
  grep -E 'FLOW-04[0-2]|PROOF-001' $3/synth.log || true

# $(call reference,TOP,OUT,FILES,PARAMETERS,REMOVED_PORTS): word-level reference for equivalence
reference = $(GATESYN) ref --top $1 $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions \
  $(addprefix -G ,$4) $(addprefix --remove-port ,$5) -o $2 --findings $2.findings $3 \
  > $2.log 2>&1 || { tail -n 30 $2.log; exit 1; }

# $(call strip_ports,IN,OUT,PORTS): copy of a netlist whose named outputs become inner wires
strip_ports = perl -0pe 'for $$p (qw($3)) { \
  s/^(\s*module\s+\w+\s*\([^;]*?)(?:,\s*\b$$p\b|\b$$p\b\s*,)/$$1/m; \
  s/\boutput\s+((?:\[[^\]]*\]\s*)?)\b$$p\s*;/wire $$1$$p;/; }' $1 > $2

# $(call equivalence_job,FOLDER,TOP,CLOCKS,CONSTANTS): job file from the template
equivalence_job = sed -e "s|@TOP@|$2|g" -e "s|@CLOCKS@|$3|g" -e "s|@CONSTANTS@|$4|g" \
  -e "s|@LIBS@|$(call commas,$(SYNTH_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/equivalence.yaml > $1/job.yaml
EQ_BUDGET_S ?= 1800
empty :=
space := $(empty) $(empty)
comma := ,
commas = $(subst $(space),$(comma)$(space),$(strip $1))

# $(call equivalence,FOLDER): run a job in its real folder, inputs one folder below
equivalence = cd -P $1 && { $(EQCHECK) --config job.yaml > eq.out 2>&1 && status=0 || status=$$?; }; \
  grep -h 'Verdict' eq.out | tail -n 1; exit $$status

# $(call router,SCRIPT,LOG): one layout step, from the project's root
router = $(LAYPNR) -exit -no_splash -threads $(THREADS) $1 > $2 2>&1 || { tail -n 40 $2; exit 1; }; \
  grep -hE '^(saved|loaded) |ERROR|Error' $2 || true

# $(call netlist_from_db,DB,OUT): structural netlist of a layout database, without the tap cells
netlist_from_db = printf '%s\n' 'read_db $1' 'write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $2' > $2.tcl && \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) $2.tcl > $2.log 2>&1 || { tail -n 20 $2.log; exit 1; }

# $(call simulate,FILELIST,TOP,SEED): four-state simulation
simulate = $(POPPY) sim -f $1 --top $2 --seed $3

# Environment of the scripts that run the simulator through tools/simulate.sh
SIM_ENV = POPPY=$(POPPY) THREADS=$(THREADS)

# $(call measure,SCRIPT,LOG): a measurement script on a layout database, its report echoed
measure = $(LAYPNR) -exit -no_splash -threads $(THREADS) $1 > $2 2>&1 || { tail -n 40 $2; exit 1; }; \
  sed -n '/^loaded /,$$p' $2
