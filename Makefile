# Diffa-TDEC build

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PARTITIONS = tdec_slice tdec_front

.PHONY: synth views place check-floorplan test ci floorplan-tdec_top place-tdec_top \
        $(addprefix synth-,$(PARTITIONS) tdec_top) $(addprefix floorplan-,$(PARTITIONS)) \
        $(addprefix place-,$(PARTITIONS)) $(addprefix views-,$(PARTITIONS))

synth: $(addprefix synth-,$(PARTITIONS) tdec_top)
views: $(addprefix views-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS)) place-tdec_top

# Synthesis at the slow corner through ORFS
$(addprefix synth-,$(PARTITIONS) tdec_top): synth-%:
	$(PYTHON) flow/run.py $* --to 1_synth

# Scan, floorplan, SRAMs, pins, taps and power grid
$(addprefix floorplan-,$(PARTITIONS)): floorplan-%:
	$(PYTHON) flow/run.py $* --to 7_pdn

# Global placement with scan stitching, repair and detailed placement
$(addprefix place-,$(PARTITIONS)): place-%:
	$(PYTHON) flow/run.py $* --to 10_detail_place

# Abstract and timing views of a placed partition, one corner a session
$(addprefix views-,$(PARTITIONS)): views-%:
	$(PYTHON) flow/run.py $* --to 11_views

# The top needs the partitions' views
floorplan-tdec_top: views
	$(PYTHON) flow/run.py tdec_top --to 6_pdn

place-tdec_top: views
	$(PYTHON) flow/run.py tdec_top --to 7_global_place

check-floorplan: place-tdec_slice place-tdec_front place-tdec_top
	openroad -python -exit -no_splash scripts/check_floorplan.py tdec_slice build/tdec_slice/10_detail_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py tdec_front build/tdec_front/10_detail_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py tdec_top build/tdec_top/7_global_place.odb

test:
	scripts/ci_checks.sh

ci:
	.ci/run
