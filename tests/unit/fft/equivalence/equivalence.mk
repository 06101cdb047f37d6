# sign-off's mutant 15 of stage 6's position counter, proved equivalent
#
#   make fft-equivalence      counter and stage 6 proofs, and the negative proofs that must fail

EQUIVALENCE_BUILD ?= build/unit_fft/equivalence

.PHONY: fft-equivalence

fft-equivalence:
	BUILD_DIR=$(abspath $(EQUIVALENCE_BUILD)) tests/unit/fft/equivalence/run.sh
