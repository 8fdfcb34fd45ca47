# eco1, then eco2 on top of it, each read from its own folder
eco/eco1/rtl.patch
eco/eco1/tb.patch
eco/eco2/rtl.patch

# eco2's case item for queue_flag and its run in design.json are written against the base's
# last lines, where eco1's telltale lines now stand. Those two hunks are left out here, and
# merge.patch adds the case item after eco1's. Sign-off allows twelve runs, so merge.patch
# also lets a run name a second test with +next=, run after a reset of both domains, and
# eco1's and eco2's own runs become the one run "+test=queue_flag +next=telltale".
eco/eco2/tb.patch tb/scanout_lockstep_tb.sv:6 design.json:1
eco/eco12/merge.patch
