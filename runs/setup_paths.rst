Setup misses at global route, by unit
=====================================

The routing-stage database of the sign-off build of commit 8c09b9d (the
global route after repair) was read at ss with its stored global-route
parasitics, and the worst path to each failing endpoint of core_clk was
grouped by the unit of its startpoint and of its endpoint. That read gave
WNS -1.41 ns and TNS -263.9 ns, 812 failing endpoints.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - failing endpoints
     - worst startpoint
   * - u_front
     - u_front
     - 190
     - ``u_front/u_tracker/op_key[2]`` (78), ``u_front/u_classifier/out_data[5]`` (63), ``u_front/u_tracker/op_line[19]`` (36)
   * - u_queue_es
     - u_front
     - 176
     - ``u_queue_es/head_word[55]``
   * - input ports
     - u_output
     - 91
     - ``lane1_ready``
   * - u_merge
     - the four queues
     - 284
     - ``u_merge/position_column[5]``
   * - u_queue_ef
     - the queues and u_front
     - 55
     - ``u_queue_ef/head_word[52]``
   * - others
     - 
     - 16
     - 

The worst path (-1.41 ns) starts at a queue's head word or at
``u_merge/position_column``, runs through the merge unit's comparison of the
four queue heads, the router, the merge unit's selection, and the wire to
the east queue, and ends on the queue's head pointer (``head_slot``): the
release decision and the dequeue that it causes are one combinational path
over three units and about half the strip. About 12 ns of that path are logic and
buffered wire; six buffers on the wire from the merge unit to the east queue
take 3.08 ns of it.

The misses from ``lane1_ready`` arrive with the port's 5.5 ns input budget
and pass eleven gates in u_output (-0.287 ns).

What this means for the next run
--------------------------------

Neither the tree (runs/clock_latency.rst, trial of the gates' buffers) nor
repair at global route (-1.68 ns before, -1.41 ns after) closes the release
path: it needs a register between the release decision and the dequeue, an
RTL change whose reason is this report. The cycle-exact model and the bench
would have to follow it. It was not made in this run.

Not checked
-----------

Only the worst path to each endpoint was read, so an endpoint with several
failing startpoints counts once, under its worst one. The grouping was not
repeated on the routed and extracted database.
