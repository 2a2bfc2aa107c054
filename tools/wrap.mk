# Tool command lines for the accumulator wrap test of the partition

WRAP_THREADS := 4

# Wrap test run: $(call simulate_wrap_edge,LOG,FILES,PLUSARGS)
# FILES are the design, either RTL with the project's cell models or a netlist
# with the kit's, then the partition model, the random numbers and the
# testbench. Timing checks of the kit's models are off. The call prints the
# wrap edge and the first mismatch that the testbench names, then its verdict,
# and exits with 1 where the simulator failed or the run ended without a verdict.
define simulate_wrap_edge
	mkdir -p $(dir $(1)) && \
	poppy sim --top wrap_edge_tb --seed 1 --threads $(WRAP_THREADS) -nospecify $(2) $(3) > $(1) 2>&1; \
	status=$$?; grep -E "^(phase: (wrap edge|first mismatch)|ERROR: (no pilot|watchdog))" $(1) | head -4 | sed 's/^/  /'; \
	verdict=$$(grep -E "^WRAP EDGE (PASS|FAIL)$$" $(1) | tail -1); echo "  $${verdict:-no verdict}"; \
	[ $$status -eq 0 ] && [ -n "$$verdict" ]
endef
