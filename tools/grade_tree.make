# make file of the 165 MHz grade's tree: the frozen flow's layout and checks,
# on the grade's settings and constraints

include tools/pnr.mk tools/checks.mk tools/views.mk

layout:
	$(MAKE) pnr-droute-llr_port
	$(MAKE) pnr-abstract
	$(MAKE) pnr-droute-marinduque_llr
.PHONY: layout
