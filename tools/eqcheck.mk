# how the equivalence checker and its reference are called; the Makefile names them only through prove_equal
# and prove_netlists

EQUIV_TOOL := eqcheck
EQUIV_THREADS ?= 6
EQUIV_WALL_S ?= 1200

# slow corner of the three flavors that the layout reads, and the SRAM
equiv_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
equiv_libs = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(equiv_lib_dir)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*))) $(equiv_lib_dir)/fakeram_32x46.lib

comma := ,
space := $(subst x, ,x)
yaml_list = $(subst $(space),$(comma) ,$(strip $(1)))

# outputs taken off a netlist copy, which keeps their drivers on internal wires
without_outputs = $(foreach port,$(1),-e '/^ *assign $(port)\[/d' -e 's/^\( *\)output\(.*\b$(port);\)$$/\1wire\2/' -e '/^ *$(port),$$/d')
still_output = grep -qE '^ *(output .*\b$(firstword $(1) -);|$(firstword $(1) -),)$$' $(2)

# job from TEMPLATE into FOLDER
define write_job
libs=$$(printf "'%s', " $(equiv_libs)); \
sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$${libs%, }|" -e 's|@CLOCKS@|$(call yaml_list,$(3))|' \
	-e 's|@HELD@|$(subst =,: ,$(call yaml_list,$(4)))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	-e 's|@WALL@|$(EQUIV_WALL_S)|' $(2) > $(5)/job.yaml
endef

# only exit 0 passes: 1 is a difference, 2 no answer within the budget
define run_job
cd $(1); start=$$(date +%s); \
$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
grep -o "Verdict: .*" run.log | cut -c1-400; \
echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s, in $(1)"; \
exit $$status
endef

# $(call prove_equal,TOP,FILELIST,SDC,PARAMETERS,NETLIST,FOLDER,CLOCKS,HELD,UNCOMPARED)
# HELD is a list of NAME=VALUE, UNCOMPARED the outputs that the netlist drives and the RTL leaves open.
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs in in/ below it. Without the stages of synthesis as hints it found no relation
# between the registers in 23 minutes.
define prove_equal
@folder=$$(realpath -m $(6)); rm -rf $$folder; mkdir -p $$folder/in; \
$(SYNTH_TOOL) ref --top $(1) $(addprefix -G ,$(4)) $(addprefix --lib ,$(equiv_libs)) \
	$(addprefix --remove-port ,$(9)) --threads $(EQUIV_THREADS) -f $(2) \
	--findings $$folder/in/ref.findings -o $$folder/in/ref.v > $$folder/ref.log 2>&1 \
	|| { tail -20 $$folder/ref.log; exit 1; }; \
$(SYNTH_TOOL) tools/stages.tcl $(EQUIV_THREADS) $$folder/in/stages $(1) $(2) $(3) $$folder/synth.v $$folder/synth $(4) \
	> $$folder/synth.log 2>&1 || { tail -20 $$folder/synth.log; exit 1; }; \
sed $(call without_outputs,$(9)) $(5) > $$folder/in/net.v; \
if $(call still_output,$(9),$$folder/in/net.v); then echo "$(9) still a port of the netlist copy"; exit 1; fi; \
$(call write_job,$(1),tools/eqcheck.yaml,$(7),$(8),$$folder); \
$(call run_job,$$folder)
endef

# $(call prove_netlists,TOP,GOLDEN,CANDIDATE,FOLDER,CLOCKS,HELD,UNCOMPARED)
# Netlist against netlist, without the reference or hints, for a link after one that was proved against the RTL.
# UNCOMPARED comes off both copies.
define prove_netlists
@folder=$$(realpath -m $(4)); rm -rf $$folder; mkdir -p $$folder/in; \
sed $(call without_outputs,$(7)) $(2) > $$folder/in/golden.v; \
sed $(call without_outputs,$(7)) $(3) > $$folder/in/net.v; \
for copy in golden net; do \
	if $(call still_output,$(7),$$folder/in/$$copy.v); then echo "$(7) still a port of the $$copy copy"; exit 1; fi; \
done; \
$(call write_job,$(1),tools/eqcheck_netlists.yaml,$(5),$(6),$$folder); \
$(call run_job,$$folder)
endef
