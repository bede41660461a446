# Diffa-TDEC build

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PARTITIONS = tdec_slice tdec_front
LEVELS = $(PARTITIONS) tdec_top
SIGNOFF_JOBS ?= 8

.PHONY: all synth views place route check-floorplan signoff sdc-views own-checks test ci views-tdec_top \
        $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
        $(addprefix route-,$(LEVELS)) $(addprefix views-,$(PARTITIONS)) $(addprefix signoff-,$(LEVELS))

# Hand-off views of every level: GDS, netlist, DEF, SPEF, LEF abstract and
# Liberty at each corner
all: route

synth: $(addprefix synth-,$(LEVELS))
views: $(addprefix views-,$(PARTITIONS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))

# Synthesis at the slow corner through ORFS
$(addprefix synth-,$(LEVELS)): synth-%:
	$(PYTHON) flow/run.py $* --to 1_synth

# Scan, floorplan, SRAMs, pins, taps and power grid
$(addprefix floorplan-,$(PARTITIONS)): floorplan-%:
	$(PYTHON) flow/run.py $* --to 7_pdn

# Global placement with scan stitching, repair and detailed placement
$(addprefix place-,$(PARTITIONS)): place-%:
	$(PYTHON) flow/run.py $* --to 10_detail_place

# Clock tree, routing, GDS, then abstract and timing views, one corner a session
$(addprefix route-,$(PARTITIONS)): route-%:
	$(PYTHON) flow/run.py $* --to 16_views
$(addprefix views-,$(PARTITIONS)): views-%: route-%

# The top needs the partitions' routed views
floorplan-tdec_top: views
	$(PYTHON) flow/run.py tdec_top --to 6_pdn

place-tdec_top: views
	$(PYTHON) flow/run.py tdec_top --to 9_detail_place

# The top to GDS, then its own abstract and timing views, which the modem
# needs to place the engine twice
route-tdec_top: views
	$(PYTHON) flow/run.py tdec_top --to 16_views
views-tdec_top: route-tdec_top

check-floorplan: place-tdec_slice place-tdec_front place-tdec_top
	openroad -python -exit -no_splash scripts/check_floorplan.py tdec_slice build/tdec_slice/10_detail_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py tdec_front build/tdec_front/10_detail_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py tdec_top build/tdec_top/9_detail_place.odb

# Full sign-off of each level, partitions first
$(addprefix signoff-,$(LEVELS)): signoff-%: route-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)
signoff-tdec_top: signoff-tdec_slice signoff-tdec_front
# The slice's detailed routing and ECO take up to 34 GB: with make -j, the
# front end's sign-off waits for the slice's route, since the two together
# ran out of memory on the 47 GB machine (R17)
signoff-tdec_front: | route-tdec_slice

# Rebuild every level to GDS, sign each off, then write the constraints by
# mode and run the own checks
signoff: $(addprefix signoff-,$(LEVELS))
	$(MAKE) sdc-views
	$(MAKE) own-checks

# Constraints by mode and corner, as sign-off read them: each level's
# effective SDC from its sign-off run, with the mean clock arrival resolved
# to a reference register, so that it stands without the sign-off command's
# helpers
sdc-views:
	@set -e; for level in $(LEVELS); do for mode in func shift; do for corner in SS TT FF; do \
	  src=build/signoff/$$level/timing/$$mode/$$corner/effective.sdc; \
	  test -s $$src || { echo "sdc-views: no $$src; run make signoff-$$level first"; exit 1; }; \
	  role=$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
	  mkdir -p build/$$level/views; cp $$src build/$$level/views/$${level}_$${mode}_$$role.sdc; \
	  echo "sdc-views: build/$$level/views/$${level}_$${mode}_$$role.sdc"; \
	done; done; done

own-checks:
	scripts/own_checks.sh

test:
	scripts/ci_checks.sh

ci:
	.ci/run
