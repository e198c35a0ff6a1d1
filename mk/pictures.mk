# RUN PICTURES
# The routed block, its clock tree and the global-route congestion of one run,
# drawn from the flow's databases into the run's record.
RUN ?=
FLOW_BUILD_DIR ?= $(FLOW_BUILD)
PICTURES_LOGS = build/pictures
PICTURES_PYTHON = openroad -threads 2 -no_init -no_splash -python -exit

# Arguments: script, database, picture.
define draw_picture
	$(PICTURES_PYTHON) scripts/$(1).py $(2) runs/$(RUN)/$(3) $(RUN) > $(PICTURES_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(PICTURES_LOGS)/$(1).log; exit 1; }
	grep '^$(1):' $(PICTURES_LOGS)/$(1).log
	test -s runs/$(RUN)/$(3)
endef

.PHONY: pictures

pictures:
	@test -n "$(RUN)" || { echo "pictures: name the run, as in make pictures RUN=flow_13b"; exit 1; }
	mkdir -p runs/$(RUN) $(PICTURES_LOGS)
	$(call draw_picture,picture_block,$(FLOW_BUILD_DIR)/final/ces.odb,block.png)
	$(call draw_picture,picture_clock,$(FLOW_BUILD_DIR)/final/ces.odb,clock_tree.png)
	$(call draw_picture,picture_congestion,$(FLOW_BUILD_DIR)/grt/ces.odb,congestion.png)
