BUILD_DIR ?= build/afe
REPORTS ?= $(BUILD_DIR)/reports
LOGS ?= $(BUILD_DIR)/logs
OPENROAD ?= openroad -no_init -exit -threads 8
SETTINGS ?= flow/settings.tcl flow/load.tcl
KLAYOUT ?= klayout -zz

STAMPS := $(BUILD_DIR)/stamps
BACKEND_COMMON := $(SETTINGS) flow/backend.tcl flow/afe_flow.sdc constraints/afe_func.sdc
VIEWS_SOURCE ?= $(BUILD_DIR)/7_eco.odb
VIEW_FILES := $(addprefix $(BUILD_DIR)/views/afe,.lef .v _physical.v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)

.PHONY: cts groute droute finish gds eco views backend-inputs

cts: $(BUILD_DIR)/5_1_cts.odb
groute: $(BUILD_DIR)/5_2_groute.odb
droute: $(BUILD_DIR)/5_3_droute.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/afe.gds
eco: $(BUILD_DIR)/7_eco.odb
views: $(VIEW_FILES) $(BUILD_DIR)/afe.gds

# STAGE STAMPS
# A stamp holds the hash of its stage's inputs and is rewritten only when that changes, so a
# stage runs again when the content of its script, settings or input database changes.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@sha256sum $(filter-out backend-inputs,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/cts.sha: flow/cts.tcl $(BACKEND_COMMON) $(BUILD_DIR)/4_place.odb backend-inputs
	$(stamp)
$(STAMPS)/groute.sha: flow/global_route.tcl $(BACKEND_COMMON) $(BUILD_DIR)/5_1_cts.odb backend-inputs
	$(stamp)
$(STAMPS)/droute.sha: flow/detail_route.tcl $(BACKEND_COMMON) $(BUILD_DIR)/5_2_groute.odb backend-inputs
	$(stamp)
$(STAMPS)/finish.sha: flow/finish.tcl flow/layout_image.py $(BACKEND_COMMON) $(BUILD_DIR)/5_3_droute.odb backend-inputs
	$(stamp)
$(STAMPS)/gds.sha: flow/gds.py $(BUILD_DIR)/7_eco.def $(BUILD_DIR)/6_final.lefs backend-inputs
	$(stamp)
$(STAMPS)/eco.sha: flow/eco.tcl $(BACKEND_COMMON) $(BUILD_DIR)/6_final.odb backend-inputs
	$(stamp)
$(STAMPS)/views.sha: flow/views.tcl $(BACKEND_COMMON) constraints/afe_shift.sdc $(VIEWS_SOURCE) backend-inputs
	$(stamp)

backend-inputs:

# STAGES
$(BUILD_DIR)/5_1_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) -log $(LOGS)/5_1_cts.log flow/cts.tcl

$(BUILD_DIR)/5_2_groute.odb: $(STAMPS)/groute.sha
	$(OPENROAD) -log $(LOGS)/5_2_groute.log flow/global_route.tcl

$(BUILD_DIR)/5_3_droute.odb: $(STAMPS)/droute.sha
	$(OPENROAD) -log $(LOGS)/5_3_droute.log flow/detail_route.tcl

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.sha
	$(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl

$(addprefix $(BUILD_DIR)/6_final,.def .v .sdc .spef .lefs): $(BUILD_DIR)/6_final.odb ;
$(addprefix $(BUILD_DIR)/7_eco,.def .v .sdc .spef): $(BUILD_DIR)/7_eco.odb ;

# The GDS is streamed from the ECO stage's database, which is the final one whether or not it changed.
$(BUILD_DIR)/afe.gds: $(STAMPS)/gds.sha
	$(KLAYOUT) -rd design=afe -rd def_file=$(BUILD_DIR)/7_eco.def -rd lef_list=$(BUILD_DIR)/6_final.lefs \
	  -rd out_file=$@ -r flow/gds.py 2>&1 | tee $(LOGS)/6_gds.log

$(BUILD_DIR)/7_eco.odb: $(STAMPS)/eco.sha
	$(OPENROAD) -log $(LOGS)/7_eco.log flow/eco.tcl

# Each view is written in a session of its own, the SDCs after both corners' SPEF. The hand-off set is
# these views and the GDS, which is streamed from the build's ECO database whatever VIEWS_SOURCE names.
$(VIEW_FILES) &: $(STAMPS)/views.sha
	for view in slow fast func shift; do \
	  VIEW=$$view STAGE_INPUT=$(VIEWS_SOURCE) $(OPENROAD) -log $(LOGS)/views_$$view.log flow/views.tcl || exit 1; \
	done
