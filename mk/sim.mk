# Model and simulation

.PHONY: model model-vectors model-check

# Run the adaptation experiments
model:
	python3 model/experiments.py

# Rewrite and check the golden vectors
model-vectors:
	python3 model/vectors.py

model-check:
	python3 model/vectors.py --check
