Crossbar protocol models
========================

The crossbar gives each free link in service to a FIFO that holds records, keeps a FIFO with one link until the packet's check byte is on the port, and lets a link take its next grant once the last record of its current packet has been taken. We model-checked this protocol in Murphi (rumur) with two FIFOs and two links, the smallest size at which two FIFOs compete for one link and one FIFO can move between links. The rules come from the interface note (sections Links, Allocation and order, Time packets, Latency) and from the Unit ports section of the specification. Where these leave a choice open, the models make the choice that the crossbar RTL makes, and the choices are listed below.

Two models are kept in ``model/murphi``.

- ``alloc_messages.m`` treats the hit FIFO, its crossbar queue, the allocator and the framers as separate agents that exchange messages with any delay. It checks that the protocol holds without relying on timing.
- ``alloc_pipeline.m`` steps the allocator, the queues and the framers one core cycle at a time, with every decision taken from registered state. It checks the cycle-level choices below.

Both models check the same properties.

- Ownership. A FIFO is held by at most one link. A link holding a granted packet whose records are not all taken is the FIFO's owner in the owner table. A link is busy exactly while it holds such a packet, so it has at most one packet on the port and one grant waiting.
- Data. Records carry sequence numbers relative to the next record of their FIFO to leave (the modulo numbering with its offset removed, which is exact because every check compares differences). A record on the port must have offset 0, every written record must be in one place only until it leaves, and credits plus records on their way and in the queue must equal the queue depth. A pop of an empty queue, a record arriving at a full queue and a credit beyond the depth are errors.
- Order. A FIFO's header never appears on a port before the check byte of its previous packet, and its records leave in write order.
- Progress. From every reachable state all records can leave and every link can go idle.

Of the rules in the specification (section Order and ownership), the models check the allocator's grant conditions, that a packet takes only records in its queue at the grant and three at most, the ownership until the check byte, the early release of the link, and that a time packet follows the packets already granted with no grant while it is pending. The group's order queue and the order in which it serves its lines come before the crossbar and are not modelled, and records enter each hit FIFO in write order. No check counts the time packets of a link that stays in service. The models check that a second time request never comes before the first is sent or dropped, and that every request can be cleared.

Message model
-------------

Records and credits cross between each hit FIFO and its queue on ordered channels. Grants and time requests reach a framer on one ordered channel, since a time packet must follow a packet that was granted before the tick. The framer's reports to the allocator (last record taken, release at the check byte, time flag cleared) are separate wires and may arrive in any order. A message that the receiver does not expect in its state is an error, for example a grant to a link that still has records to take, a grant to a link with a time packet to send, or a release from a link that does not own the FIFO. Progress is a rumur liveness property.

The framer clears its time flag and reports it when it puts the time header on the port, so a grant may reach it while the time packet is still being sent. A framer whose link is out of service drops a time packet that it has not started, and reports the flag cleared. A tick is allowed only once every earlier time packet has ended, because ticks are 16,384 cycles apart. Link mask writes toggle one link, and a write that would leave no link in service is refused.

With time ticks, the model fits in the limit of five minutes with a queue of two and packets of at most two records. Full packets with the RTL's queue of four fit only without ticks, so ``make model`` runs that case as a second configuration (``alloc_messages_full``, the same source with the three constants changed). Each hit FIFO holds one record in both.

Pipeline model
--------------

One rule is one core cycle. The inputs of a cycle are a record write for each group, the registered value of ``LINK_MASK`` (any value but 0) and the registered time tick. The state is the registered owner table, the busy flag, grant register and time-pending flag of each link, the two round-robin pointers, the hit FIFO count and credit counter, the registers on the record and credit paths between each hit FIFO and its queue, the queue occupancy, and each framer's packet, byte position and record register. The framer places every byte of a packet (header, six bytes per record, check byte, and five bytes for a time packet), so the timing between links is exact. Records are counts, and each record register keeps the sequence offset of its record. Inputs that give the same next state are explored once.

In the RTL a record read from the hit FIFO in cycle t is on ``out_record`` in cycle t+2, in the crossbar's input register in t+3, and counted in its queue from t+4. A pop in cycle t is on ``fifo_credit`` in t+1 and in the FIFO's credit return register in t+2, and the FIFO can read with that credit in t+3. The model keeps one register on the record path and four on the credit path instead. The round trip from a pop to a record counted in the queue is seven cycles in both. A group may write at any time, so a FIFO read that comes two cycles later looks to the crossbar like a write two cycles later, and the queue sees the same arrivals and credits. We ran the model once with the RTL's three record registers and two credit registers. It had explored 22.8 million states without an error after 28 minutes and was still growing, so we stopped it. The folded model has 4,646,096 states before symmetry reduction.

FIFOs and links are scalarsets, so rumur stores one state for each set of states that differ only by a swap of the two FIFOs or of the two links. With two of each, the round robin tries the FIFO at the pointer and then the other one, and links the same way, so a swap maps every run onto a run. The pointers are 0 after a reset in the RTL, and every reset value of the two pointers is a swap away from that one, so the model starts from one state. The registered ``LINK_MASK`` is given as one link out of service or none, which with two links is every value but 0. Built with ``rumur --symmetry-reduction off``, the model has 4,646,096 states and fires 42,381,596 rules, as many as with numbered FIFOs and links, and its verifier took 410 s. With the reduction it has 1,161,524 states, exactly a quarter. Note that this order of the round robin holds only for two of each, and a model with more FIFOs or links would need numbered types again.

Progress is checked with a counter of cycles in which records are waiting and none moves (no hit packet byte on a port, grant, pop, send or record on its way). Without new writes the moves are finite, so a bound on this counter means that every record can leave from every state. The longest such wait is 3 cycles. It occurs when a record reaches its queue as the only link in service starts a time packet. The grant comes in the cycle of the time header, and the record then waits while the three epoch bytes are on the port, until the framer takes the grant in the cycle of the time packet's check byte. A limit of 2 fails with that trace, and a limit of 3 passes.

Sizes
-----

The RTL has eight FIFOs and eight links, a crossbar queue of four records for each FIFO, packets of at most three records and hit FIFOs of 256 records. The runs of ``make model`` are cut down as follows. Each seeded run has the size of the design run of its model.

=================================== ========= ====================== =========================== ======================
Parameter                           RTL       ``alloc_messages``     ``alloc_messages_full``     ``alloc_pipeline``
=================================== ========= ====================== =========================== ======================
FIFOs                               8         2                      2                           2
Links                               8         2                      2                           2
Crossbar queue depth                4         2                      4                           4
Records per packet, at most         3         2                      3                           3
Hit FIFO depth                      256       1                      1                           1
Time ticks                          yes       yes                    no                          yes
Record and credit path registers    3 and 2   any delay              any delay                   1 and 4
=================================== ========= ====================== =========================== ======================

We take the smaller case to cover the collisions of the RTL for these reasons.

- Every ownership and order check compares one FIFO on two links or two FIFOs on one link. A FIFO that moves between links (its header on one link before the check byte of its previous packet on the other) needs one FIFO and two links, and two FIFOs that compete for one free link need two FIFOs. Both cases are reached. Seeded fault 1 is caught by a header of the same FIFO on the other link, and the cover for a grant waiting behind a packet has a second FIFO granted to the link of a packet still on the port. The allocator makes at most one grant per cycle at any size, so a further FIFO or link adds candidates for that grant but no new kind of conflict.
- A packet takes only records that are in its queue at the grant. With a queue of two and packets of two, a packet can take the whole queue while further records are on their way and their credits are out, which is the case the count and credit checks are for. The RTL's queue of four with packets of three is checked in the run without ticks and in the pipeline model, and the pipeline model reaches a full queue.
- The margin of the release at the check byte (see Findings) depends on the queue of four, the packets of three and the register delays together, and the pipeline model keeps all three.

Choices of the crossbar RTL
---------------------------

The specification leaves these choices open. The crossbar RTL makes them as follows, and both models follow it where they model the step.

#. The allocator decides in cycle g from registered state and writes the owner table, the link's busy flag and its grant register (FIFO, count) at the end of g. It makes at most one grant per cycle.
#. A FIFO is eligible when the owner table shows it free and its queue holds a record. A link is eligible when it is in service in the registered ``LINK_MASK`` in that cycle, not busy, and has no time packet pending.
#. Round robin uses two pointers. The FIFO pointer picks the first eligible FIFO at or after it, the link pointer the first eligible link at or after it, and after a grant each pointer moves one past the granted FIFO and link.
#. The packet count is min(3, queue occupancy in cycle g). A record in the crossbar's input register during cycle g is not counted.
#. The framer takes a waiting grant in a cycle in which its port shows idle or the last byte of a packet, and a waiting grant goes before a pending time packet. In that cycle it pops record 0, and the header is on the port in cycle g+2 when the link was idle.
#. Record i of a packet with its header on the port in cycle H is popped into the framer's record register in cycle H+6i-1, and its bytes are on the port in cycles H+6i+1 to H+6i+6. The check byte is in cycle H+6n+1.
#. The busy flag clears at the end of the cycle that pops the last record, so the link can be granted from cycle H+6n-6 on, and a grant made by cycle H+6n gives a header in cycle H+6n+2, straight after the check byte.
#. The owner table entry clears at the same edge that places the check byte in the port register, so the FIFO is free in the check byte's cycle and its next header can be on a port two cycles later at the earliest.
#. A record read from the hit FIFO in cycle t is counted in the queue from cycle t+4. A pop in cycle t sets ``fifo_credit`` in cycle t+1, and the hit FIFO can use the credit in cycle t+3. Pops read the occupancy registered at the start of the cycle, and a record arriving in the same cycle is not available to them. The queue tests for room against the registered occupancy too, so a pop in the same cycle does not make room.
#. Each crossbar queue holds 4 records and the hit FIFO's credit counter resets to 4. A packet takes at most three of them. The round trip from a pop to a new record in the queue is 7 cycles, one more than the 6 cycles between pops on one link.
#. The tick cycle is the cycle in which the low 14 bits of the time count are 0. The crossbar registers the tick, so the time-pending flag of each link in service is set at the end of the cycle after the tick cycle. A grant decided in the tick cycle or the cycle after it counts as already granted and goes before the time packet. From the second cycle after the tick cycle the link takes no grant until the flag clears.
#. The time-pending flag clears at the edge that places the time header (0xC0) in the port register. The link can be granted from the next cycle, while its time packet is on the port, and a hit header granted then follows the time packet's check byte at once.
#. A link taken out of service keeps its waiting grant and sends it before it stays idle. A time packet that it has not started is dropped at the first edge at which the link is out of service, and a tick gives no time packet to a link out of service.

Results
-------

The table gives one run of ``time make model`` with rumur 2025.02.02, four runs at a time on two threads each, compiled with gcc -O2 -mcx16. The time is for the whole run of the verifier, including the liveness pass of the message model.

=========================== ====================================== =========== ======== ========
Run                         Size                                   States      Time     Result
=========================== ====================================== =========== ======== ========
``alloc_messages``          queue 2, packets up to 2, time ticks    3,389,062   157 s    pass
``alloc_messages_full``     queue 4, packets up to 3, no ticks      4,381,825   199 s    pass
``alloc_pipeline``          queue 4, packets up to 3, time ticks    1,161,524   102 s    pass
=========================== ====================================== =========== ======== ========

Every cover statement is reached in each run. They are a full packet, a grant waiting behind a packet, a time request behind a grant, a grant made during a time packet, both links busy, a link out of service finishing its grant, a time request on a link out of service, a full queue, and a header that follows a check byte at once. Rumur fails a run in which a cover is never reached. The covers for time packets hold trivially in the configuration without ticks.

With the constants set to the earlier choices (queue of three, one register on each path, time flag cleared at the check byte, a link out of service sending its time packet) and run with the same rumur and gcc options, the pipeline model has 555,900 states and passes in 30 s with a stall limit of 5, and fails with a limit of 4. That is 2,223,600 states without symmetry reduction, the state count the model had before the RTL's choices were added. The message model with its two time constants set back has 2,057,429 states and passes in 82 s, also as before. ``make model`` runs neither configuration.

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

The same run of ``make model`` gave these figures for the seeded runs. Two threads race to the first error, so the state count of a failing run changes from run to run (22,110 and 26,805 states for ``messages_fault1`` in two runs of ``make model``).

=================== =========== ========
Run                 States      Time
=================== =========== ========
``messages_fault1``      22,110   0 s
``messages_fault2``         555   0 s
``messages_fault3``   3,710,166   188 s
``messages_fault4``          84   0 s
``pipeline_fault1``      62,852   2 s
``pipeline_fault2``          36   0 s
``pipeline_fault3``      34,996   1 s
``pipeline_fault4``          68   0 s
=================== =========== ========

Fault 3 of the message model breaks a liveness property, so its run explores the whole state space before it fails.

With fault 1 the pipeline trace shows the other link's header two cycles after the first header, while the first packet's record is still on the port.

We also ran two copies of the models with an error planted by hand. Neither is part of ``make model``.

- A queue that takes only three records behind a credit counter that starts at four. The pipeline model stops on a record arriving at a full queue after 21,012 states.
- A framer that reports its time flag cleared as soon as the time request reaches it, before the time header. The message model stops on a grant to a link with a time packet to send after 2,215 states. The trace has the allocator take the early report and grant the link while its time packet still waits.

Findings
--------

No run found a violation of the protocol as specified, with the RTL's choices.

- The release at the check byte has one cycle of margin with the RTL's queue and register delays. With the owner cleared one cycle earlier, the pipeline model still passes (1,391,136 states, 5,564,544 without symmetry reduction). Cleared two cycles earlier, a header is on one link in the same cycle as the previous check byte of its FIFO on the other. The RTL should keep the release at the check byte.
- Counting only records already in the queue is needed in general. The message model fails (fault 2) when the allocator counts records on their way from the hit FIFO. In the pipeline, counting the record in the crossbar's input register at the grant also passes (1,106,392 states, 4,425,568 without symmetry reduction), because that record is in the queue one cycle later, before record 0 is popped. This depends on the delays of choice 9, so the RTL should count the queue only.
- A time packet holds a waiting record for at most 3 cycles with nothing moving, when only one link is in service. With the time flag cleared at the check byte, as the model had it before, the same case took 5 cycles.

Each seeded error and the time packet wait have a directed test described in ``tests/cases`` (``protocol_release_at_check.txt``, ``protocol_credit_at_pop.txt``, ``protocol_mask_keeps_grant.txt``, ``protocol_owner_at_grant.txt``, ``protocol_time_packet_wait.txt``). The time packet case describes the RTL's choice: a wait of at most three cycles, and a hit header granted after the tick straight after the time packet's check byte.

Differences from the crossbar RTL
---------------------------------

The models now follow the RTL's queue of four, its release of the time flag at the time header, its drop of a time packet on a link taken out of service, and its register delays between the hit FIFOs and the queues. A few differences remain.

- The pipeline model puts two of the three registers on the record path onto the credit path, as described above. The round trip and the arrivals at the queue are those of the RTL. A record waits two cycles longer in its hit FIFO for a credit and spends two cycles fewer on its way, so the stall counter sees waits on that path at least as long as in the RTL.
- The RTL queue drops a record that arrives when it is full, which only an upset of a valid or credit pulse can cause. The models treat such an arrival as an error.
- The message model runs the queue of four only without time ticks. With ticks it uses a queue of two and packets of at most two records.
- The pipeline model gives the registered ``LINK_MASK`` as one link out of service or none, and its round robin tries the pointer's FIFO and link first and then the other one. With two links and two FIFOs both are the RTL's behaviour.
- The pipeline model has no check of its own that a link with a time packet to send gets no grant, since its allocator reads the flag directly. The message model checks it.

What the models leave out
-------------------------

- Record contents, parity and the check byte value. The pipeline model follows byte positions, and the message model follows only the header, each record and the check byte as events.
- The epoch and the 16,384-cycle spacing of ticks. A tick can come at any time once the previous time packets have ended, which allows more behaviour than the design has.
- The hit FIFO depth of 256 and its single port. The models hold one record per hit FIFO, and a full hit FIFO takes a write only in the cycle in which it sends. A write that holds off a read in the RTL looks to the crossbar like a later write. Backpressure to the groups is not modelled.
- In the message model, the queue of four and packets of three records together with time ticks, and a pop as a message of its own (the queue sits beside the framers, so a pop and its record are one step).
- Eight FIFOs and eight links. No run has more than two of either, so round robin over eight, a FIFO that passes along three or more links in a row, and several free links in one cycle with more than two FIFOs waiting are not checked.
- Fairness between FIFOs. The progress checks show that every record can leave, not a bound on the wait of one FIFO while others keep sending (the round of at most 168 cycles in the specification, section Backpressure and the longest skid wait).
- Resets, upsets and the triplicated registers.

Running
-------

``make model`` builds each model under ``build/model`` and runs four verifiers at a time (``MODEL_JOBS``), each on two threads with a limit of five minutes (``MODEL_SECONDS``). It fails on any error, on an uncovered cover statement, on a run past the limit, on a sed edit of the source that does not change exactly one line, or on a seeded error that is not caught. Every run is finished even after another one fails. It is not part of CI. The whole target took 3 minutes 33 seconds in the run of the results above. The full configuration of the message model (199 s) and its liveness fault (188 s) are the longest runs, so more jobs would not shorten the target by much.
