MODEL_BUILD = $(BUILD)/model

.PHONY: model
model:
	python3 -B model/check_model.py
	mkdir -p $(MODEL_BUILD)
	python3 -B model/gen_vectors.py --output $(MODEL_BUILD)/fec_cases.memh
	cmp tests/cases/fec_cases.memh $(MODEL_BUILD)/fec_cases.memh
