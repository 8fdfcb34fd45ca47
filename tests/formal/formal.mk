FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FORMAL_WORK ?= $(FORMAL_ROOT)/build/formal
FORMAL_SBY = cd $(FORMAL_ROOT)/tests/formal && sby -f -j 2 --prefix $(FORMAL_WORK)/checker checker.sby

.PHONY: formal formal-bad

# checker proof and the covers that show its assumptions leave the cases reachable
formal:
	$(FORMAL_SBY) prove cover

# the same proof expecting the watchdog at line trail + 3, which must end in a counterexample
formal-bad:
	$(FORMAL_SBY) bad; test $$? -eq 2
