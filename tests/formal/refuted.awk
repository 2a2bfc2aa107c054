# Counterexample of a marked assertion
# Only a trace from the start state counts, not an induction step's.
/summary: counterexample trace/ { real = ($0 !~ /\[induction\]/) }
real && /summary: +failed assertion / && index($0, at) { found = 1 }
END { exit !found }
