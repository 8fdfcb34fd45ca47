SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad reset-x-netlist reset-x-netlist-bad

# shift through every chain of a layout netlist, 6_final.odb by SCAN_ODB=
scan-shift: place
	python3 scripts/scan_shift/run.py --odb $(SCAN_ODB)

# the same on a copy with scan_in 1 and 2 exchanged, which must fail its checks
scan-shift-bad: place
	python3 scripts/scan_shift/run.py --odb $(SCAN_ODB) --break swap; test $$? -eq 1

# control outputs known after both resets and through a few short lines
reset-x:
	python3 scripts/reset_x/run.py

# the same with rst_core_n never asserted, which must fail its checks
reset-x-bad:
	python3 scripts/reset_x/run.py --no-core-reset; test $$? -eq 1

# the same on the routed netlist, which the flow must have written, another one by NETLIST=
reset-x-netlist:
	python3 scripts/reset_x/run.py --netlist $(NETLIST)

reset-x-netlist-bad:
	python3 scripts/reset_x/run.py --netlist $(NETLIST) --no-core-reset; test $$? -eq 1

QUEUE_FORMAL = cd tests/queue_formal && sby -f -j 2 --prefix $(CURDIR)/build/queue_formal/queue queue.sby

.PHONY: queue-formal queue-formal-bad

# a record and the checker's pop at a full signature queue, proven on both units, and both cases reached from reset
queue-formal:
	$(QUEUE_FORMAL) prove
	$(QUEUE_FORMAL) reach; test $$? -eq 2
	test $$(grep -c 'summary: *failed assertion' build/queue_formal/queue_reach/logfile.txt) -eq 4

# the same proof expecting a pop in the record's cycle to free a slot, which must end in a counterexample
queue-formal-bad:
	$(QUEUE_FORMAL) bad; test $$? -eq 2

MARGIN_REV ?= base
MARGIN_ODB ?= build/flow/results/ihp-sg13g2/scanout_lockstep/$(MARGIN_REV)/6_final.odb

.PHONY: margin margin-bad

# every pin within 85% of its slew and capacitance limits, on sign-off's extraction of each
# corner of a revision (MARGIN_REV=), which its sign-off run must have written
margin:
	python3 scripts/margin_report/run.py --odb $(MARGIN_ODB) \
	  --spef-dir build/signoff/$(MARGIN_REV)/parasitics --out build/checks/margin_$(MARGIN_REV)

# the placed database with its limits scaled to 5%, which must fail
margin-bad: place
	python3 scripts/margin_report/run.py --odb $(FLOW_RESULTS)/3_place.odb --fraction 0.05 \
	  --corners slow --out build/checks/margin_bad; test $$? -eq 1
