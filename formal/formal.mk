# Directory update proof

FORMAL_BUILD = $(abspath $(BUILD)/formal)

# Two jobs: the prove task runs its base case and induction step at once.
.PHONY: formal
formal:
	mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -j 2 --prefix $(FORMAL_BUILD)/partition_directory partition_directory.sby

# The directory proof on mutated copies of the RTL
.PHONY: formal-mutants
formal-mutants:
	python3 formal/mutant_proofs.py $(FORMAL_BUILD)/mutants

# Walker held-state proof
.PHONY: formal-walker
formal-walker:
	mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -j 4 --prefix $(FORMAL_BUILD)/partition_walker partition_walker.sby
