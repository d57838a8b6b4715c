# ============================================================================
# fit.mk
# Wire fit of the layout estimates to extraction
# ============================================================================
# rc-fit fits the per-layer wire values of the estimates to the extraction of
# both routed levels and writes flow/tech/rc_fit.json, which the technology
# set-up then applies. It never runs a flow stage: the databases are taken
# as they are and copied first. Include this file after tests/selftest.mk.

RC_FIT_DIR        ?= $(BUILD)/rcfit
RC_FIT_LAYOUTS    ?= $(FLOW_DIR)
RC_FIT_METHOD     ?= paths
RC_FIT_OUT        ?= flow/tech/rc_fit.json
SIGNOFF_OUT       ?= $(BUILD)/signoff

# Parasitics of the extracted side: own (the router's extraction of the
# detailed-routed database, with the kit's rules) or signoff (each level's
# SS.spef, which belongs to final.odb and so needs a sign-off of that layout)
RC_FIT_PARASITICS ?= own

RC_FIT_LEVELS   := eqi_port eqi_top
RC_FIT_PLATFORM := $(RC_FIT_DIR)/platform/tech.tcl

.PHONY: rc-fit

# ---------------------------------------------------------------- platform values
# Factors are relative to the kit's values, so the estimates run without a fit.
$(RC_FIT_PLATFORM): flow/tech/make_tech.py
	mkdir -p $(RC_FIT_DIR)
	$(PYTHON) flow/tech/make_tech.py --out $(RC_FIT_DIR)/platform > $(RC_FIT_DIR)/platform.log

# $(call rc_fit_run,level,stage,database,folder,extra environment)
rc_fit_own    = $(filter own,$(RC_FIT_PARASITICS))
rc_fit_routed = $(if $(rc_fit_own),8_drt.odb,final.odb)
rc_fit_spef   = $(if $(rc_fit_own),,FIT_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/SS.spef)
rc_fit_run    = env $($(1)_ENV) TECH_TCL=$(RC_FIT_PLATFORM) FLOW_OUTPUT=$(4)/session FIT_DIR=$(4) \
                FIT_STAGE=$(2) FLOW_INPUT=$(3) $(5) $(PNR) flow/tech/fit_rc.tcl

# A sign-off SPEF must come from the same layout: sign-off keeps the DEF it read.
rc_fit_same_def = $(if $(rc_fit_own),true,\
                  cmp -s $(SIGNOFF_OUT)/$(1)/layout/final.def $(RC_FIT_LAYOUTS)/$(1)/final.def \
                  || { echo "FAIL fit_rc: $(SIGNOFF_OUT)/$(1) holds no sign-off of this $(1) layout"; exit 1; })

# $(call rc_fit_level,level): both stages of one level on copies of its databases
define rc_fit_level
$(call rc_fit_same_def,$(1)); \
mkdir -p $(RC_FIT_DIR)/fit/$(1); \
cp $(RC_FIT_LAYOUTS)/$(1)/7_grt.odb $(RC_FIT_LAYOUTS)/$(1)/$(rc_fit_routed) $(RC_FIT_DIR)/fit/$(1)/ || exit 1; \
$(call rc_fit_run,$(1),grt,$(RC_FIT_DIR)/fit/$(1)/7_grt.odb,$(RC_FIT_DIR)/fit/$(1)) \
  > $(RC_FIT_DIR)/fit/$(1)_grt.log 2>&1 || { grep '^FAIL' $(RC_FIT_DIR)/fit/$(1)_grt.log || tail -5 $(RC_FIT_DIR)/fit/$(1)_grt.log; exit 1; }; \
$(call rc_fit_run,$(1),routed,$(RC_FIT_DIR)/fit/$(1)/$(rc_fit_routed),$(RC_FIT_DIR)/fit/$(1),$(call rc_fit_spef,$(1))) \
  > $(RC_FIT_DIR)/fit/$(1)_routed.log 2>&1 || { grep '^FAIL' $(RC_FIT_DIR)/fit/$(1)_routed.log || tail -5 $(RC_FIT_DIR)/fit/$(1)_routed.log; exit 1; }
endef

# ---------------------------------------------------------------- fit
rc-fit: $(RC_FIT_PLATFORM)
	@rm -rf $(RC_FIT_DIR)/fit
	@$(foreach level,$(RC_FIT_LEVELS),$(call rc_fit_level,$(level));)
	$(PYTHON) flow/tech/fit_rc.py $(foreach level,$(RC_FIT_LEVELS),--level $(level) $(RC_FIT_DIR)/fit/$(level)) \
	  --method $(RC_FIT_METHOD) --parasitics "$(RC_FIT_PARASITICS) parasitics" \
	  --layouts "7_grt.odb and $(rc_fit_routed) of $(RC_FIT_LEVELS) in $(RC_FIT_LAYOUTS)" --out $(RC_FIT_OUT)

# ============================================================================
# Failing case
# ============================================================================
# The case strips the detailed routes off the partition's routed database,
# which the fit must refuse. It extracts on its own, and an empty
# RC_FIT_CASE_INPUTS takes the databases as they are.

RC_FIT_CASE_INPUTS ?= eqi_port-drt
SELFTEST_CASES     += rc_fit_no_wires
expect.rc_fit_no_wires := routed_wires

.PHONY: selftest-rc_fit_no_wires
selftest-rc_fit_no_wires: selftest-%: $(RC_FIT_CASE_INPUTS) $(RC_FIT_PLATFORM)
	@rm -rf $(case_dir) && mkdir -p $(case_dir)
	@env $(eqi_port_ENV) TECH_TCL=$(RC_FIT_PLATFORM) FLOW_INPUT=$(FLOW_DIR)/eqi_port/8_drt.odb FLOW_OUTPUT=$(case_dir)/bad \
	  $(PNR) tests/cases/$*.tcl > $(case_dir)/edit.log 2>&1 || { tail -5 $(case_dir)/edit.log; exit 1; }
	@$(call rc_fit_run,eqi_port,grt,$(FLOW_DIR)/eqi_port/7_grt.odb,$(case_dir)/fit) > $(case_dir)/grt.log 2>&1 \
	  || { tail -5 $(case_dir)/grt.log; exit 1; }
	@$(call caught,$(call rc_fit_run,eqi_port,routed,$(case_dir)/bad.odb,$(case_dir)/fit),$(case_dir)/routed.log,$(expect.$*))
