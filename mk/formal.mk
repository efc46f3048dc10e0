# PROOFS OF MUTANT SURVIVORS AND SCHEDULE CHECKS
# SBY proofs that settle survivors which no stimulus can reach: the
# multiplier valid of complex_mac stuck at 1, and the update engine's slot
# order that its proof assumes. Then yosys proofs of the port straps and an
# elaboration check of the update engine's entry reads, each with a
# self-test on a broken copy. About 4 minutes on one thread.
.PHONY: formal
formal:
	tests/formal/run.sh
