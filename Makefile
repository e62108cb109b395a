# flow of both levels: synthesis, equivalence and layout, from the project's root

all: synth equivalence
.PHONY: all

include tools/synth.mk $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))

model:
	$(MAKE) -C model/murphi
.PHONY: model

model-test:
	python3 -m pytest -q tests/model
.PHONY: model-test

cdc:
	tests/cdc/run.sh
.PHONY: cdc

# the 165 MHz grade on the ECO's copy of the sources and testbench
cdc-165: eco-sources
	CDC_OUT=build/cdc-165 $(ECO_TREE)/tests/cdc/run.sh 165
.PHONY: cdc-165

# sign-off of the sources and the testbench
SIGNOFF_JOBS ?= 12

signoff-sources:
	signoff run signoff/marinduque_llr.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/signoff-top
.PHONY: signoff-sources

# layout of both levels to GDS, the partition's views between them
layout:
	$(MAKE) pnr-droute-llr_port
	$(MAKE) pnr-abstract
	$(MAKE) pnr-droute-marinduque_llr
.PHONY: layout

# router violations, opens, unconnected supplies and negative slack of each
# routed level, against what signoff/pending lists
PNR_OUT ?= build
route-check:
	python3 scripts/check_route.py llr_port $(PNR_OUT)/llr_port/final.txt
	python3 scripts/check_route.py marinduque_llr $(PNR_OUT)/marinduque_llr/final.txt
.PHONY: route-check

# constraints of each level on its routed layout, the top with the partition's views
EARLY_VARS_marinduque_llr = -D block_dir=$(PNR_OUT)
early-%: $(PNR_OUT)/%/final.odb
	signoff run signoff/$*.toml --early $(PNR_OUT)/$*/final.def $(EARLY_VARS_$*) --out build/ci/early-$*
early: early-llr_port early-marinduque_llr
.PHONY: early

# picture of the whole block from its merged GDS, the partitions' contents drawn
block-picture:
	$(PYTHON_EXE) scripts/block_picture.py $(PNR_OUT)/marinduque_llr/final.gds $(PNR_OUT)/marinduque_llr/block.png 1000
.PHONY: block-picture
grade-block-picture:
	$(PYTHON_EXE) scripts/block_picture.py $(GRADE_DIR)/marinduque_llr/final.gds $(GRADE_DIR)/marinduque_llr/block.png 1000
.PHONY: grade-block-picture

# revision 02's sources and testbench, a patched copy of the frozen ones
# (eco/ holds the patches)
eco-model-test: eco-sources
	python3 -m pytest -q build/eco/src/tree/tests/model
.PHONY: eco-model-test

# the unit testbenches on revision 02's sources
eco-unit: eco-sources
	for unit in rx tx top port; do (cd $(ECO_TREE) && SIM_RUN=$(abspath $(SIM_RUN)) tests/unit/$$unit/run.sh) || exit 1; done
.PHONY: eco-unit

eco-sources-signoff: eco-sources
	signoff run signoff/marinduque_llr_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/signoff-top-eco
.PHONY: eco-sources-signoff

# the 150 MHz design of revision 02, laid out from synthesis by the grade's
# make include, with the grade's settings and the 150 MHz constraints, and
# checked by the grade's targets; its sign-off configurations keep the names
# of the functional ECO on the frozen layouts that it replaces, whose make
# include and scripts stay in the tree and run from no target below
R150_MAKE = $(MAKE) GRADE_OUT=$(abspath $(PNR_OUT))/r150 GRADE_SUFFIX= GRADE_CONFIG=_eco
r150-layout:
	$(R150_MAKE) grade-layout
early-eco:
	$(R150_MAKE) early-grade
eco-route-check:
	$(R150_MAKE) grade-route-check
equivalence-r150:
	$(R150_MAKE) equivalence-grade
eco-pnr-check:
	$(R150_MAKE) grade-pnr-check
eco-gate:
	$(R150_MAKE) grade-gate
eco-own-checks:
	$(R150_MAKE) grade-own-checks
r150-block-picture:
	$(R150_MAKE) grade-block-picture
.PHONY: r150-layout early-eco eco-route-check equivalence-r150 eco-pnr-check eco-gate eco-own-checks r150-block-picture

# hand-off views of the two designs that the chip receives, at 150 MHz and
# the 165 MHz grade; those of the frozen design stay buildable
views:
	$(R150_MAKE) grade-views-of-layout
	$(MAKE) grade-views-of-layout
views-frozen:
	$(MAKE) views-of-layout
.PHONY: views views-frozen

# the 165 MHz grade, laid out from synthesis beside the 150 MHz design
# (tools/ holds its make include): the sources' sign-off on revision 02 with
# the grade's limits, route check, floorplan and scan check, constraint checks
# of each routed level, gate-level runs and the own checks
GRADE_DIR = $(GRADE_OUT)
GRADE_CONFIG ?= _165

# the grade's design files: revision 02's with the grade's clocks and
# constraints (scripts/grade_design.py), named by the grade's sign-off
GRADE_DESIGNS := $(GRADE_DIR)/src/design.json $(GRADE_DIR)/src/designs/llr_port.json
$(GRADE_DESIGNS) &: $(ECO_DESIGN_marinduque_llr) $(ECO_DESIGN_llr_port) scripts/grade_design.py $(GRADE_SDC)
	python3 scripts/grade_design.py $(PNR_OUT)/eco/src $(GRADE_DIR)/src design.json designs/llr_port.json
grade-design: eco-sources
	$(MAKE) $(GRADE_DESIGNS)
.PHONY: grade-design

grade-sources-signoff: grade-design
	signoff run signoff/marinduque_llr_165.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/signoff-top-165
grade-route-check:
	python3 scripts/check_route.py llr_port$(GRADE_CONFIG) $(GRADE_DIR)/llr_port/final.txt
	python3 scripts/check_route.py marinduque_llr$(GRADE_CONFIG) $(GRADE_DIR)/marinduque_llr/final.txt
grade-pnr-check:
	cd $(GRADE_DIR)/tree && for level in llr_port marinduque_llr; do \
	  python3 scripts/check_floorplan.py $$level $(abspath $(GRADE_DIR))/$$level/final.def --blocks $(abspath $(GRADE_DIR)) \
	    --limits $(CURDIR)/signoff/$${level}$(GRADE_SUFFIX).limits.toml || exit 1; done
GRADE_EARLY_VARS_marinduque_llr = -D block_dir=$(GRADE_DIR)
early-grade-%: $(GRADE_DIR)/%/final.odb
	signoff run signoff/$*$(GRADE_CONFIG).toml --early $(GRADE_DIR)/$*/final.def $(GRADE_EARLY_VARS_$*) --out build/ci/early-$*$(GRADE_CONFIG)
early-grade: early-grade-llr_port early-grade-marinduque_llr
grade-gate:
	$(MAKE) gate GATE_TOP_NETLIST=$(GRADE_DIR)/marinduque_llr/final.v GATE_PORT_NETLIST=$(GRADE_DIR)/llr_port/final.v
grade-own-checks:
	$(GRADE_MAKE) own-checks CHECKS_OUT=$(abspath $(GRADE_DIR))/checks CHECKS_BLOCK_LIB=$(abspath $(GRADE_DIR))/llr_port/abstract_slow.lib \
	  $(foreach level,llr_port marinduque_llr,CHECKS_DB_$(level)=$(abspath $(GRADE_DIR))/$(level)/final.odb \
	    CHECKS_DEF_$(level)=$(abspath $(GRADE_DIR))/$(level)/final.def \
	    CHECKS_SPEF_DIR_$(level)=$(CURDIR)/build/signoff/$(level)$(GRADE_CONFIG)/parasitics CHECKS_IR_$(level)=$(CURDIR)/build/signoff/$(level)$(GRADE_CONFIG))
.PHONY: grade-sources-signoff grade-route-check grade-pnr-check early-grade grade-gate grade-own-checks

# every check that a landing must pass; the first failure stops it. Once the
# patched sources stand, six chains run side by side: the frozen design from
# synthesis to the routed checks, the layouts and checks of revision 02 at
# 150 MHz and of the grade, and the sources' sign-off (bench, coverage,
# mutants) of the frozen design, of revision 02 and of the grade
GRADE_CHAIN = PNR_ROUTE_CPUS=0-6
R150_CHAIN = PNR_ROUTE_CPUS=0-14
CI_SOURCES = SIGNOFF_JOBS=5

ci:
	$(MAKE) eco-sources
	$(MAKE) grade-design
	$(MAKE) -j6 ci-frozen ci-r150 ci-grade ci-sources ci-eco-sources ci-grade-sources

ci-frozen:
	$(MAKE) unit
	$(MAKE) model-test
	$(MAKE) cdc
	$(MAKE) synth
	$(MAKE) equivalence
	$(MAKE) layout
	$(MAKE) route-check
	$(MAKE) equivalence-final
	$(MAKE) early
	$(MAKE) pnr-check
	$(MAKE) gate

ci-r150:
	$(MAKE) $(R150_CHAIN) r150-layout
	$(MAKE) eco-route-check
	$(MAKE) equivalence-r150
	$(MAKE) early-eco
	$(MAKE) eco-pnr-check

ci-grade:
	$(MAKE) $(GRADE_CHAIN) grade-layout
	$(MAKE) grade-route-check
	$(MAKE) equivalence-grade
	$(MAKE) early-grade
	$(MAKE) grade-pnr-check

ci-sources:
	$(MAKE) $(CI_SOURCES) signoff-sources

ci-eco-sources:
	$(MAKE) eco-model-test
	$(MAKE) eco-unit
	$(MAKE) $(CI_SOURCES) eco-sources-signoff

ci-grade-sources:
	$(MAKE) cdc-165
	$(MAKE) $(CI_SOURCES) grade-sources-signoff
.PHONY: ci ci-frozen ci-r150 ci-grade ci-sources ci-eco-sources ci-grade-sources

# every level from a clean checkout to GDS, the whole sign-off of each level,
# one at a time, and the project's own checks; every step runs, and the
# target fails at the end if any failed
signoff: layout
	@status=0; \
	$(MAKE) r150-layout || status=1; \
	$(MAKE) grade-layout || status=1; \
	$(MAKE) grade-design || status=1; \
	for level in llr_port marinduque_llr llr_port_eco marinduque_llr_eco llr_port_165 marinduque_llr_165; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) route-check || status=1; \
	$(MAKE) equivalence-final || status=1; \
	$(MAKE) pnr-check || status=1; \
	$(MAKE) gate || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-route-check || status=1; \
	$(MAKE) equivalence-r150 || status=1; \
	$(MAKE) eco-pnr-check || status=1; \
	$(MAKE) eco-gate || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) grade-route-check || status=1; \
	$(MAKE) equivalence-grade || status=1; \
	$(MAKE) grade-pnr-check || status=1; \
	$(MAKE) grade-gate || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) power-groups || status=1; \
	exit $$status
.PHONY: signoff

# power of each group at both rates from the sign-off's power runs of the
# ECO'd design and the grade; POWER_SIGNOFF names another run's folders
POWER_SIGNOFF ?= build/signoff
power-groups:
	@status=0; \
	python3 scripts/power_groups.py $(POWER_SIGNOFF)/marinduque_llr_eco --partition $(POWER_SIGNOFF)/llr_port_eco --work build/power_groups || status=1; \
	python3 scripts/power_groups.py $(POWER_SIGNOFF)/marinduque_llr_165 --partition $(POWER_SIGNOFF)/llr_port_165 --work build/power_groups || status=1; \
	exit $$status
.PHONY: power-groups
