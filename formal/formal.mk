# ======================================================================
# formal.mk  Formal proofs on the RTL
# ======================================================================

SBY           ?= sby
MUTANT106_DIR := build/formal/mutant106

.PHONY: formal formal-mutant106 formal-mutant106-differ

formal: formal-mutant106 formal-mutant106-differ

# ----------------------------------------------------------------------
# Mutant 106
# ----------------------------------------------------------------------

# Passes only on a proof. A counterexample, an undecided induction or the
# time-out fails.
formal-mutant106:
	mkdir -p $(MUTANT106_DIR)
	$(SBY) -f -d $(MUTANT106_DIR)/equal formal/lfva_mutant106.sby equal

# Passes only on a counterexample at the ports, which shows that the
# comparison sees a real difference.
formal-mutant106-differ:
	mkdir -p $(MUTANT106_DIR)
	$(SBY) -f -d $(MUTANT106_DIR)/differ formal/lfva_mutant106.sby differ
