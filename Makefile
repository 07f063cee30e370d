CONFIG := signoff/sulawesi_ctr.toml

include flow/flow.mk

.PHONY: test model-check function reset-xcheck cases

# what CI runs
test: model-check function reset-xcheck ci-place

model-check:
	python3 -m model.check

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/function

# four-state simulation in Icarus: no control output unknown after reset
reset-xcheck:
	tests/reset_xcheck/run.sh

cases:
	python3 -m model.generate

# the README's picture, from the detailed placement
runs/layout_placed.png: $(BUILD)/6_detail_place.odb flow/layout_picture.py
	openroad -no_splash -python -exit flow/layout_picture.py $< $@
