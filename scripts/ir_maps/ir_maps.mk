# Static IR drop maps

PYTHON ?= python3

.PHONY: ir-maps-partition ir-maps-cluster ir-maps-bad

# Sign-off run folders and the folder for the maps
IR_MAPS_PARTITION_RUN ?= build/signoff/partition
IR_MAPS_CLUSTER_RUN ?= build/signoff/cluster
IR_MAPS_OUT ?= build/metrics

ir-maps-partition:
	$(PYTHON) scripts/ir_maps/ir_maps.py --run $(IR_MAPS_PARTITION_RUN) --out $(IR_MAPS_OUT)

ir-maps-cluster:
	$(PYTHON) scripts/ir_maps/ir_maps.py --run $(IR_MAPS_CLUSTER_RUN) --out $(IR_MAPS_OUT)

# Bad inputs
# Each succeeds only when the script refuses its case for the planted reason.
ir-maps-bad:
	$(PYTHON) scripts/ir_maps/ir_maps.py --run tests/cases/ir_bad/unparsed --out build/metrics/bad/ir \
	    --expect-fail "unparsed value"
	$(PYTHON) scripts/ir_maps/ir_maps.py --run tests/cases/ir_bad/empty --out build/metrics/bad/ir \
	    --expect-fail "holds no voltages"
