loop_equivalence_dir := build/loop_equivalence
loop_fault_tree := $(loop_equivalence_dir)/fault_tree

.PHONY: loop-equivalence loop-equivalence-selftest

loop-equivalence:
	tests/equivalence/run_equivalence.sh . $(loop_equivalence_dir)

# the check must fail on a copy with a broken loop compare
loop-equivalence-selftest:
	rm -rf $(loop_fault_tree)
	mkdir -p $(loop_fault_tree)/tests/cases
	cp -r rtl $(loop_fault_tree)/
	cp -r tests/equivalence $(loop_fault_tree)/tests/
	cp -r tests/cases/projector_reference $(loop_fault_tree)/tests/cases/
	patch -s -p1 -d $(loop_fault_tree) < tests/faults/loop_weight_compare.patch
	! tests/equivalence/run_equivalence.sh $(loop_fault_tree) $(loop_equivalence_dir)/fault
