# SIGN-OFF
# From an empty build folder: both levels built to GDS with their views, each signed off whole at both grades in turn, and every own
# check of the project. The record goes to runs/make_signoff.rst, and runs/signoff.csv is renewed from the four runs.
.PHONY: signoff
signoff:
	BUILD=$(BUILD) SIGNOFF=$(SIGNOFF) bash scripts/signoff.sh
