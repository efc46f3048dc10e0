# PROOFS OF MUTANT SURVIVORS
# SBY proofs that settle survivors which no stimulus can reach: the
# multiplier valid of complex_mac stuck at 1, and the update engine's slot
# order that its proof assumes. About 3.5 minutes on one thread.
.PHONY: formal
formal:
	tests/formal/run.sh
