# Lockstep comparison of the top's RTL with release 2.0, and its bad input
.PHONY: lockstep-2-0 lockstep-2-0-bad

lockstep-2-0:
	tests/release_2_0/lockstep.sh

lockstep-2-0-bad:
	tests/release_2_0/lockstep_bad.sh
