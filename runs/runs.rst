Kestrel-DBF runs
================

One row per flow run that decided something. Setup and hold are worst slacks in ns at the slow and fast corners of the functional mode, with 5% derates and the specification's uncertainty. Records of each run are beside this table.

===== ========== ================= ========== ========= ============ ========= ===== ============== ===============================
run   commit     stage reached     setup WNS  setup TNS hold WNS     overflow  DRC   cell area um2  record
===== ========== ================= ========== ========= ============ ========= ===== ============== ===============================
01    104c621    placement         +0.296     0.000     -0.627 (1)   n/a       n/a   389,335 (2)    ``01-first-placement.rst``
===== ========== ================= ========== ========= ============ ========= ===== ============== ===============================

(1) Ideal clocks, before any hold repair. (2) Synthesized standard-cell area, SRAMs excluded.
