Crossbar protocol models
========================

The crossbar gives each free link in service to a FIFO that holds records, keeps a FIFO with one link until the packet's check byte is on the port, and lets a link take its next grant once the last record of its current packet has been taken. We model-checked this protocol in Murphi (rumur) with two FIFOs and two links, the smallest size at which two FIFOs compete for one link and one FIFO can move between links. The rules come from the interface note (sections Links, Allocation and order, Time packets, Latency) and from the Unit ports section of the specification. Where these leave a choice open, we made one, and the choices are listed below for the crossbar RTL.

Two models are kept in ``model/murphi``.

- ``alloc_messages.m`` treats the hit FIFO, its crossbar queue, the allocator and the framers as separate agents that exchange messages with any delay. It checks that the protocol holds without relying on timing.
- ``alloc_pipeline.m`` steps the allocator, the queues and the framers one core cycle at a time, with every decision taken from registered state. It checks the cycle-level choices below.

Both models check the same properties.

- Ownership. A FIFO is held by at most one link. A link holding a granted packet whose records are not all taken is the FIFO's owner in the owner table. A link is busy exactly while it holds such a packet, so it has at most one packet on the port and one grant waiting.
- Data. Records carry sequence numbers relative to the next record of their FIFO to leave (the modulo numbering with its offset removed, which is exact because every check compares differences). A record on the port must have offset 0, every written record must be in one place only until it leaves, and credits plus queued records must equal the queue depth. A pop of an empty queue, a record arriving at a full queue and a credit beyond the depth are errors.
- Order. A FIFO's header never appears on a port before the check byte of its previous packet, and its records leave in write order.
- Progress. From every reachable state all records can leave and every link can go idle.

Message model
-------------

Records and credits cross between each hit FIFO and its queue on ordered channels. Grants and time requests reach a framer on one ordered channel, since a time packet must follow a packet that was granted before the tick. The framer's reports to the allocator (last record taken, release at the check byte, time packet sent) are separate wires and may arrive in any order. A message that the receiver does not expect in its state is an error, for example a grant to a link that still has records to take, a grant to a link with a time packet to send, or a release from a link that does not own the FIFO. The allocator may grant any eligible pair, which covers round robin and every other policy. Progress is a rumur liveness property. A tick is allowed only after every earlier time packet has been sent, because ticks are 16,384 cycles apart. Link mask writes toggle one link, and a write that would leave no link in service is refused.

A queue of two and packets of at most two records fit in the time limit with time ticks. Full packets need a queue of three, which fits only without ticks, so ``make model`` runs that case as a second configuration. Each hit FIFO holds one record in both.

Pipeline model
--------------

One rule is one core cycle. The inputs of a cycle are a record write for each group, the value of ``LINK_MASK`` (any value but 0) and the time tick. The state is the registered owner table, the busy flag, grant register and time-pending flag of each link, the two round-robin pointers, the hit FIFO count and credit counter, the ``out_record`` register, the credit pulse register, the queue occupancy, and each framer's packet, byte position and record register. The framer places every byte of a packet (header, six bytes per record, check byte, and five bytes for a time packet), so the timing between links is exact. Records are counts, and each record register keeps the sequence offset of its record. Inputs that give the same next state are explored once.

Progress is checked with a counter of cycles in which records are waiting and none moves (no hit packet byte on a port, grant, pop, send or arrival). Without new writes the moves are finite, so a bound on this counter means that every record can leave from every state. The longest such wait is 5 cycles. It occurs when a record reaches its queue in the cycle of a time tick while the only link in service must send its time packet first. A limit of 4 fails with that trace, and a limit of 5 passes.

Decisions left open by the specification
----------------------------------------

The crossbar RTL must follow these choices, or the models must be changed and run again.

#. The allocator decides in cycle g from registered state and writes the owner table, the link's busy flag and its grant register (FIFO, count) at the end of g. It makes at most one grant per cycle.
#. A FIFO is eligible when the owner table shows it free and its queue holds a record. A link is eligible when it is in service in ``LINK_MASK`` in that cycle, not busy, and has no time packet pending.
#. Round robin uses two pointers. The FIFO pointer picks the first eligible FIFO at or after it, the link pointer the first eligible link at or after it, and after a grant each pointer moves one past the granted FIFO and link.
#. The packet count is min(3, queue occupancy in cycle g). A record in the ``out_record`` register during cycle g is not counted.
#. The framer takes a waiting grant in a cycle in which its port shows idle or the last byte of a packet, and a waiting grant goes before a pending time packet. In that cycle it pops record 0, and the header is on the port in cycle g+2 when the link was idle.
#. Record i of a packet with its header on the port in cycle H is popped into the framer's record register in cycle H+6i-1, and its bytes are on the port in cycles H+6i+1 to H+6i+6. The check byte is in cycle H+6n+1.
#. The busy flag clears at the end of the cycle that pops the last record, so the link can be granted from cycle H+6n-6 on, and a grant made by cycle H+6n gives a header in cycle H+6n+2, straight after the check byte.
#. The owner table entry clears at the same edge that places the check byte in the port register, so the FIFO is free in the check byte's cycle and its next header can be on a port two cycles later at the earliest.
#. A record on ``out_record`` in cycle c is counted in the queue from cycle c+1. A pop in cycle t sets ``fifo_credit`` in cycle t+1, and the hit FIFO can use the credit in cycle t+2. Pops read the occupancy registered at the start of the cycle, and a record arriving in the same cycle is not available to them.
#. Each crossbar queue holds 3 records (the specification gives no depth) and the hit FIFO's credit counter resets to 3. Three is the smallest depth that allows full packets. The round trip from a pop to a new record in the queue is 4 cycles, shorter than the 6 cycles between pops on one link.
#. ``time_tick`` sets the time-pending flag at the end of the tick cycle for each link in service in that cycle. A grant decided in the tick cycle counts as already granted and goes before the time packet.
#. The time-pending flag clears at the edge that places the time packet's check byte. A grant can be made in that cycle, so a hit header follows a time packet after one idle byte.
#. A link taken out of service keeps its waiting grant and its pending time packet and sends both before it stays idle.

Results
-------

The table gives one run of ``make model`` with rumur 2025.02.02 on two threads, compiled with gcc -O2 -mcx16. The time is for the whole run of the verifier, including the liveness pass of the message model.

=========================== ====================================== =========== ======== ========
Run                         Size                                   States      Time     Result
=========================== ====================================== =========== ======== ========
``alloc_messages``          queue 2, packets up to 2, time ticks    2,057,429   74 s     pass
``alloc_messages_full``     queue 3, packets up to 3, no ticks      1,283,227   49 s     pass
``alloc_pipeline``          queue 3, packets up to 3, time ticks    2,223,600   93 s     pass
=========================== ====================================== =========== ======== ========

Every cover statement is reached in each run (full packet, grant waiting behind a packet, time request behind a grant, both links busy, a link out of service finishing its grant, a full queue, and a header that follows a check byte at once). Rumur fails a run in which a cover is never reached. The time request cover holds trivially in the configuration without ticks.

Seeded errors
^^^^^^^^^^^^^

Each model is built again with ``FAULT`` set to a seeded error, and ``make model`` fails unless the run stops on the check named here.

===== ============================================================ ========================================================== ==========================================================
Fault Change                                                       Message model stops on                                     Pipeline model stops on
===== ============================================================ ========================================================== ==========================================================
1     ownership released when the last record is read              header before the previous check byte of its FIFO          header before the previous check byte of its FIFO
2     records counted before they are in the queue (messages),     pop of an empty queue                                      credits and queue places agree
      credit returned when a record enters the queue (pipeline)
3     a link taken out of service drops its waiting grant          liveness: every record leaves and every link goes idle     stall limit exceeded
4     owner written when the framer starts the packet              a link holding a FIFO owns it                              a link holding a FIFO owns it
===== ============================================================ ========================================================== ==========================================================

With fault 1 the pipeline traces show the other link's header two to four cycles after the first header, while the first packet's record is still on the port.

Findings
--------

No run found a violation of the protocol as specified, with the choices above.

- The release at the check byte has one cycle of margin. With the owner cleared one cycle earlier, the pipeline model still passes (2,906,784 states). Cleared two cycles earlier, a header appears in the same cycle as the previous check byte. The RTL should still release at the check byte as specified.
- Counting only records already in the queue is needed in general. The message model fails (fault 2) when the allocator counts records on their way from the hit FIFO. In the pipeline, counting the record in ``out_record`` at the grant also passes (2,157,312 states), because that record is in the queue one cycle later, before record 0 is popped. This depends on the delays of decision 9, so the RTL should count the queue only.
- A time packet can hold a waiting record for 5 cycles with nothing moving when only one link is in service. No other case stalls as long.

Each seeded error and the time packet wait have a directed test described in ``tests/cases`` (``protocol_release_at_check.txt``, ``protocol_credit_at_pop.txt``, ``protocol_mask_keeps_grant.txt``, ``protocol_owner_at_grant.txt``, ``protocol_time_packet_wait.txt``).

Differences from the crossbar RTL
---------------------------------

The models were written from the specification while the crossbar RTL was written from the same text, and the two made some choices differently. We compared the RTL's choices with the list above. The RTL agrees on the grant timing, the eligibility rules, the two round-robin pointers, the packet count, the pop and busy timing, the release at the check byte and the credit pulse. It differs in three points, and the models have not yet been run again with the RTL's choices:

- The crossbar queue holds four records and the credit counter starts at four, where the models use three.
- The RTL clears a link's time-pending flag when the time packet's header (0xC0) is taken, so the link can be granted during the time packet. The models clear it at the time packet's check byte.
- A link taken out of service drops a time packet that it has not started, as the interface note states. The models send it.

The bench's protocol run covers the five directed cases on the RTL. Running the pipeline model with the RTL's three choices is open work.

What the models leave out
-------------------------

- Record contents, parity and the check byte value. The pipeline model follows byte positions, and the message model follows only the header, each record and the check byte as events.
- The epoch and the 16,384-cycle spacing of ticks. A tick can come at any time once the previous time packets are sent, which allows more behaviour than the design has.
- The hit FIFO depth of 256. The models hold one record per hit FIFO, and a full hit FIFO takes a write only in the cycle in which it sends. Backpressure to the groups is not modelled.
- In the message model, packets of three records together with time ticks, and a pop as a message of its own (the queue sits beside the framers, so a pop and its record are one step).
- More than two FIFOs or links, and fairness between FIFOs. The progress checks show that every record can leave, not a bound on the wait of one FIFO while others keep sending.
- Resets, upsets and the triplicated registers.

Running
-------

``make model`` builds each model under ``build/model``, runs it with a limit of five minutes, and fails on any error, on an uncovered cover statement, on a run past the limit, or on a seeded error that is not caught. It is not part of CI. The whole target took 6 minutes 49 seconds on two threads, of which the seeded runs took about 2.5 minutes.
