# make file of the 165 MHz grade's tree: the frozen flow's layout and checks,
# on the grade's settings and constraints

include tools/pnr.mk tools/checks.mk tools/views.mk

layout:
	$(MAKE) pnr-droute-llr_port
	$(MAKE) pnr-abstract
	$(MAKE) pnr-droute-marinduque_llr
.PHONY: layout

# the grade's last ECO on the routed layout, before the finish: delay
# buffers of SRAM reads that still miss take slower cells
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_stage,$(level),eco_reads,sram_read_eco,tools/pnr_route.tcl $(PNR_OUT)/$(level)/eco_late_limits.odb)))
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_routed,$(level),eco_reads)))
$(foreach level,$(PNR_LEVELS),$(eval $(PNR_OUT)/$(level)/eco_reads.odb: private export ECO_FROM = eco_late_limits))
$(foreach level,$(PNR_LEVELS),$(eval $(PNR_OUT)/$(level)/eco_reads.odb: private export ECO_TO = eco_reads))
$(foreach level,$(PNR_LEVELS),$(eval $(PNR_OUT)/$(level)/final.odb: private export FINISH_FROM = eco_reads))
$(foreach level,$(PNR_LEVELS),$(eval $(PNR_OUT)/$(level)/final.sum: $(PNR_OUT)/$(level)/eco_reads.odb))
