# proofs that surviving mutants change no output: each patch of
# tests/cases/mutants against the unchanged RTL, from the reset
.PHONY: mutant-proofs mutant-proofs-faults mutant-proofs-differ mutant-traces mutant-traces-faults

mutant-proofs:
	tests/mutants/prove.sh

# broken mutants must be shown to differ, one of them only through the
# power-up value of a register whose reset was removed
mutant-proofs-faults:
	OUT=build/mutants/faults tests/mutants/prove.sh faults

# survivors known to change an output must be shown to differ
mutant-proofs-differ:
	OUT=build/mutants/differ tests/mutants/prove.sh differ

# every bench run of each survivor against the unmutated RTL, output by output
mutant-traces:
	tests/mutants/trace.sh

# a survivor known to change an output must be told apart
mutant-traces-faults:
	OUT=build/mutants/traces-faults tests/mutants/trace.sh faults
