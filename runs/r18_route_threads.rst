Run r18, thread probe: detailed routing on 4 threads
====================================================

The detailed router needs about 49 GB on 8 threads (``signoff/pending``,
row route_memory). This probe asks whether fewer threads bring it under the
machine's memory without a swap file. It ran the route step alone
(``do-5_2_route`` of the flow, with the command line that ``make route``
gives it, ``NUM_CORES=4``) on a copy of r18's global-route database in a
clean clone of f8fd4f5, whose stage stamps from synthesis to route equalled
r18's. It was stopped by hand at 40% of the router's first iteration
(15:10 UTC), once the comparison below was in hand; no routed database was
written.

The router prints its memory at each tenth of an iteration. Against r18's
own route on 8 threads:

.. list-table::
   :header-rows: 1

   * - Point
     - 8 threads (r18)
     - 4 threads (probe)
   * - Pin access, elapsed
     - 7:05
     - 11:26
   * - First iteration, 10%
     - 18,001.6 MB at 2:25
     - 17,142.1 MB at 3:44
   * - 20%
     - 31,339.4 MB at 4:45
     - 30,492.5 MB at 7:22
   * - 30%
     - 35,463.5 MB at 6:40
     - 34,731.5 MB at 10:16
   * - 40%
     - 35,616.9 MB at 10:16
     - 34,740.4 MB at 15:47

Halving the threads saved 0.7 to 0.9 GB at each point and took about 1.5
times as long. The memory follows the router's progress through the die,
not its thread count, so 4 threads would still peak near 47 to 48 GB (r18
peaked at 48.9 GB on 8), and a swap file stays needed. The flow keeps 8
threads. The later part of the iteration, where r18 grew from 35.6 to
46.2 GB, was not run on 4 threads.
