# HAND-OFF VIEWS
# What the chip team takes (Integration notes, section 1), copied from the final
# databases, the top flow's partition views and the sign-off runs into
# build/handoff; none of it is committed. MANIFEST.txt names each file's source and
# checksum. A missing source stops the target: make signoff builds them first.
#   - lce_top.gds: the top with both partitions' layouts merged (its ECO stage);
#   - lce_top.v: the top's netlist, the partitions as cells;
#   - lce_bank and lce_xbar: LEF abstract and Liberty at SS, TT and FF, each corner
#     written in a session of its own (flow/scripts/abstract.tcl), the clock port
#     without a driving cell;
#   - SPEF of every level at SS, TT and FF, sign-off's own extraction;
#   - SDC of every level in each mode (func, shift), as sign-off read it (its
#     effective.sdc, in ns; the port budgets' reference pins are the same at every
#     corner, T23).
HANDOFF = build/handoff
HANDOFF_PARTITIONS = lce_bank lce_xbar
HANDOFF_LEVELS = lce_top $(HANDOFF_PARTITIONS)

handoff_source = $(strip \
  $(if $(filter lce_top.gds,$(1)),build/lce_top/6_final.gds, \
  $(if $(filter lce_top.v,$(1)),build/lce_top/6_final.v, \
  $(if $(filter %.lef %.lib,$(1)),$(VIEWS)/$(1), \
  $(if $(filter %.spef,$(1)),build/signoff/$(word 1,$(subst _, ,$(basename $(1))))_$(word 2,$(subst _, ,$(basename $(1))))/parasitics/$(word 3,$(subst _, ,$(basename $(1)))).spef, \
  $(if $(filter %.sdc,$(1)),build/signoff/$(word 1,$(subst _, ,$(basename $(1))))_$(word 2,$(subst _, ,$(basename $(1))))/timing/$(word 3,$(subst _, ,$(basename $(1))))/SS/effective.sdc))))))

HANDOFF_NAMES = lce_top.gds lce_top.v \
  $(foreach p,$(HANDOFF_PARTITIONS),$(p).lef $(foreach c,SS TT FF,$(p)_$(c).lib)) \
  $(foreach l,$(HANDOFF_LEVELS),$(foreach c,SS TT FF,$(l)_$(c).spef) $(foreach m,func shift,$(l)_$(m).sdc))

.PHONY: views
views: $(HANDOFF)/MANIFEST.txt

# The SPEF and SDC come from the sign-off runs, and with each run's stamp (Makefile).
define handoff_run_files
$(filter build/signoff/$(1)/%,$(foreach name,$(HANDOFF_NAMES),$(call handoff_source,$(name)))): build/signoff/$(1).stamp ;
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_run_files,$(level))))

$(HANDOFF)/MANIFEST.txt: $(foreach name,$(HANDOFF_NAMES),$(call handoff_source,$(name)))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@echo "# Hand-off views of lce_top, written by make views (flow/views.mk); file, source, sha256" > $@.new
	@$(foreach name,$(HANDOFF_NAMES),cp $(call handoff_source,$(name)) $(HANDOFF)/$(name) && \
	  echo "$(name) $(call handoff_source,$(name)) $$(sha256sum < $(HANDOFF)/$(name) | cut -c1-64)" >> $@.new && ) true
	@mv $@.new $@
	@echo "views: $(words $(HANDOFF_NAMES)) files in $(HANDOFF)"
