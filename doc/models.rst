Dibrugarh-POB protocol models
=============================

Two Murphi models check the fence protocol. The message model follows
writes, fence tokens and answers between a sending bridge and its peer
over a link that reorders everything. The pipeline model follows the order
tracker and tag table of one partition cycle by cycle. Both are in
``model/`` and run with ``make model``, outside CI.

Message model
-------------

``model/pob_message.m`` holds, for two ports and two destinations, the
order tracker of the sending partitions (epoch, count, written bit, fence
state and the list of waiting flags), the tag table of each port, the
peer's fence unit (a count for each port, destination and epoch, and one
token slot for each port and destination) and the start exchange of both
bridges. The count is two bits wide, so it wraps after four writes.

Writes live in a pool of three lines shared by all ports and destinations.
A line records its port, destination, stage, flag bit and epoch. A flag
also records which lines of its port and destination were outstanding when
it was accepted. A line that has left the partition may reach the peer in
any later step, and so may a token or an answer, so the link reorders
every message. Writes travel from the sending bridge to its peer only,
because the other direction is the same protocol with the roles swapped.

.. list-table::
   :header-rows: 1

   * - rule
     - event
   * - ``take data write``
     - a data write is counted in the current epoch and leaves
   * - ``release flag at once``
     - a flag with the written bit clear and no fence is counted and leaves
   * - ``hold flag``
     - any other flag takes a tag and joins its list, and an idle fence
       becomes pending
   * - ``token leaves``
     - a pending fence sends its token, then the epoch flips and the count
       and written bit clear
   * - ``line arrives at peer``
     - the line enters the peer's receive queue and is counted there, and
       a held token whose count now matches is answered
   * - ``token arrives at peer``
     - the token is answered at once if its count matches, or held
   * - ``answer arrives``
     - the oldest flag of the list is released into the current epoch and
       counted, and a longer list makes the fence pending again
   * - ``send start``, ``start arrives``, ``acknowledge arrives``
     - the start exchange of either bridge

Every message that the receiving state does not expect stops the run.

.. list-table::
   :header-rows: 1

   * - check
     - when
     - what it shows
   * - flag overtakes an earlier write
     - a flag enters the receive queue
     - the ordering rule, flag after flag included
   * - answer while a write of its epoch is in flight
     - the peer answers
     - the compare does not alias, and one epoch bit is enough
   * - every fence in flight will be answered
     - every state
     - the writes still in flight bring the peer's count exactly to the
       token's count, so every token is answered
   * - second released flag in flight
     - an answer releases a flag
     - one flag line for each port and destination is enough
   * - second fence in flight, second answer for one tag, answer for a
       free tag, for a flag that is not the oldest or without a fence
     - tokens and answers
     - no message arrives that the receiver cannot place
   * - write, token or answer before start, second start, second
       acknowledge, acknowledge without a start
     - every arrival
     - the start exchange
   * - no state without a successor
     - every state
     - freedom from deadlock

A line is freed when it arrives, so no write can be delivered twice. A
line in flight always has an enabled arrival once its sender's link is up,
and the exchange always completes, so no write is lost. Every held flag is
released because every token is answered, and a fence becomes pending
again while its list holds a flag.

Decisions
~~~~~~~~~

The transmit queue and the link form one unordered stage, and link
credits and queue sizes are left out. They only delay lines, and the peer
frees its receive lines without waiting for the sender.

The receive queue of each destination delivers in slot order, so the
ordering rule is checked when a line enters the queue rather than at the
device port.

The token leaves in a step of its own after the flag's decision, as the
partition's pending state does, so writes decided in between are counted
in the token's epoch. The Dibrugarh-POB interface, section Fence protocol,
gives the same rule: the token's count includes every write counted before
it leaves.

A bridge may send its acknowledge before its own start. The interface
manual allows this and the top sends it only after its own start, so the
model covers both.

Progress is checked as an invariant instead of a Rumur liveness property,
whose pass at this size ran past five minutes. The invariant, together
with arrival rules that are always enabled, implies the liveness property,
and it also states which arrivals answer each token.

Tag-table pipeline model
------------------------

``model/pob_tagpipe.m`` is one partition at two destinations and three
tags. One rule is one core cycle, and its parameters are the inputs of
that cycle: the last pop of a line (data or flag, and its destination), an
answer at ``tok_`` for a token that the top has sent, a grant that frees a
line slot, the top sending a token from its buffer, and a token credit
pulse. Within the cycle the stages act in the order K, A1, D of Port
partition microarchitecture, section Order of events in a cycle. The
registered values (the lowest free tag, the answer input register, the
release register, the flag lane registers, the token register, the token
turn and the credit input) change at the end of the cycle.

.. list-table::
   :header-rows: 1

   * - group
     - state
   * - order tracker
     - for each destination the epoch, a two-bit count, the written bit,
       the fence (idle, pending or flight), head and tail
   * - tag table
     - free vector, next pointers, entry store, the lowest free tag of the
       previous cycle
   * - line path
     - the line in M1, M2 or D, and the number of queued line slots
   * - answer path
     - the A1 input, the A2 release register, the A3 flag lane registers,
       and whether an answer reached the pins in the previous cycle
   * - token lane
     - the token register, the turn, the credit counter and its input
       register, the top's token buffer and the credits that the top still
       owes
   * - reference
     - the tags of each destination in decision order

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
   * - lists follow their next pointers
     - head, next pointers and tail give the tags in decision order,
       through appends, releases and both in one cycle
   * - free vector matches the lists
     - no entry is lost or shared
   * - allocated entry is in use, or still to be read
     - the lowest free tag of the previous cycle is exact, and an entry
       freed in A1 is not written before A2 has read it
   * - released entry overwritten before its read
     - the flag sent is the flag released
   * - answer releases a flag out of order, matches no waiting flag, or
       matches two destinations
     - the tag compare against every head in flight
   * - token and flag on the flag lane together
     - the token slot's rule for a flag in A2
   * - pending destination passed over too often
     - each other destination takes at most one token slot ahead of a
       pending one, whatever the answers' timing
   * - line counted in the epoch of a token still out
     - the same-cycle cases of K, A1 and D keep the epochs apart
   * - flag released at once past a fence
     - a flag is released at once only with no token out and no flag
       waiting
   * - a fence in flight has its token out, token credits are conserved
     - every pending fence can send its token, so no flag waits forever
   * - no state without a successor
     - freedom from deadlock

Decisions
~~~~~~~~~

A line moves from its last pop through M1 and M2 to D. The partition pops
the beats of the next line while a line is in M1, M2 or D, but it pops the
beat that completes a line only while none of these stages holds one, so
decisions are at least four cycles apart. The model's pop input is that
last pop. The beats, the inbound FIFO and the window compare are not
modelled, and every line hits a window, because a miss does not touch the
ordering state.

The partition has four line slots and a registered stage Q after D, which
writes the destination and epoch that D chose into the slot. The model has
two slots and no Q, because Q changes no ordering state. Two slots still
give every decision timing that the partition can show, because a grant
frees a queued slot in any later cycle. The model can therefore always
have a slot free for a last pop four or more cycles after the previous
one.

An answer may arrive in any cycle after the top has sent the token, at
most one every two cycles.
Whether the peer may answer yet is the message model's part, so the
answer is not tied to the writes of its epoch.

The top gives two token credits after reset and one for each token that it
sends from its buffer, each pulse in any later cycle.

The token turn starts at destination 0 after a core reset. The
microarchitecture does not state its reset value. Any other start only
renames the destinations, so the result does not depend on it.

The partition drops an answer that matches no waiting flag. The model
counts such an answer as an error, because the protocol never sends one.

The entry store holds the flag's destination in place of its address and
beat. An entry is undefined in the model from the A2 read until its next
allocation, so a write into an entry that is still to be read is caught.

Results
-------

The figures below are from ``make model`` with Rumur 2025.02.02 on four
threads, with the verifiers compiled at ``-O2 -mcx16``, on a 15-core
machine that other jobs shared. The logs are written to ``build/model/``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - state size
     - memory
     - result
   * - ``pob_message``
     - 21,354,561
     - 76,121,570
     - 223 s
     - 212 bits
     - 1.0 GB
     - no error
   * - ``pob_tagpipe``
     - 14,663,518
     - 81,549,230
     - 231 s
     - 116 bits
     - 0.70 GB
     - no error

``make model`` then reruns each counterexample below from a copy of the
model with one change, and fails unless the run stops with the assertion
named. These runs show that the checks detect the faults that the design
review found and the one that the pipeline model found.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - assertion
     - states
     - steps
     - testbench case
   * - ``message_wrap``
     - release at once when the count is zero (R1)
     - flag overtakes an earlier write
     - 7,241
     - 19
     - ``fence_count_wrap``
   * - ``message_flag_after_flag``
     - a released flag does not set the written bit (R2)
     - flag overtakes an earlier write
     - 9,426
     - 23
     - ``fence_flag_after_flag``
   * - ``message_alias``
     - a one-bit count with two writes in flight
     - answer while a write of its epoch is in flight
     - 553
     - 10
     - ``fence_token_before_data``
   * - ``tagpipe_flag_lane``
     - a token may leave while a flag is in A2
     - token and flag on the flag lane together
     - 8,864
     - 15
     - ``flag_lane_answer_then_token``
   * - ``tagpipe_lowest_first``
     - the token slot takes the lowest pending destination
     - pending destination passed over too often
     - 134,767
     - 23
     - ``token_slot_wait``

The cases are in ``tests/cases/``.

Findings
--------

Neither model found a fault in the protocol. The pipeline model found one
in the partition microarchitecture as first planned, and the last
counterexample run keeps it.

The token slot first took the lowest pending destination, with the claim
that a pending destination waits at most eight token slots because its
next fence needs the answer to this one. In the counterexample
destination 0 sends a token while destination 1 is pending, the answer
returns before the next token credit, and destination 0, pending again
with its next flag, wins the slot a second time. The wait was therefore
bounded only while every answer returned more slowly than the token
credits. Nothing deadlocked, because destination 1 left as soon as
destination 0 had no flag pending. The token slot now starts its choice
at a turn that moves past each destination served, and the pipeline model
checks the bound of one slot for each other destination in every state.

A flag released by an answer sets the written bit, so every later flag to
that destination needs a fence. A flag is therefore released at once only
while nothing has been written to its destination since the core reset,
and every later flag costs a round trip to the peer.

Architecture claims
-------------------

The peer's compare can alias only when the writes of one port and
destination still missing at the peer are at least the modulus of the
count. In the full run at most two such writes are in flight before a
flag, against a modulus of four, and the check never fails. With a
modulus of two, ``message_alias`` fails after two writes, which confirms
that the check detects aliasing. At full size the Dibrugarh-POB
specification, section The peer's compare cannot alias, bounds the missing
writes at 78 lines, which is under 128 and far under 1,024, so the claim
holds. The models check the
condition, not the queue sizes, which are properties of the RTL.

One epoch bit is enough while one fence is in flight for each port and
destination. The model checks both halves: a second fence in flight stops
the run, and an answer with a write of its epoch bit still in flight stops
it too, whether that write belongs to the fence's own epoch or to a later
epoch that reused the bit. Neither happens in the full run.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1

   * - model
     - left out
     - covered by
   * - message
     - eight ports, eight destinations, 32 tags and a 10-bit count. The
       model has two ports, two destinations, two tags a port, a two-bit
       count and three lines in flight in all
     - testbench ``fence`` and ``answers`` runs
   * - message
     - link credits, the transmit and receive queue sizes and the eight
       flag lines of each transmit destination queue
     - the specification's derivation, the testbench ``answers`` run
   * - message
     - traffic in the other direction, window misses and register writes
     - testbench ``workload``, ``registers``, ``windows`` and ``random``
       runs
   * - message
     - a core reset after the exchange, the link error and a start that
       arrives while the peer is in reset
     - testbench ``start``, ``core_reset`` and ``link_error`` runs
   * - pipeline
     - eight destinations, 32 tags and a 10-bit count. The model has two
       destinations, three tags and a two-bit count
     - testbench and the RTL assertions
   * - pipeline
     - beats, the FIFOs, the window compare, stage Q, two of the four
       line slots, the ``tx_`` handshake and the top's answer queue
     - testbench and the partition's own checks
   * - both
     - fairness. Progress is shown by invariants and enabled arrivals,
       and the wait of a pending token by the bound on token slots
     - testbench ``answers`` run and case ``token_slot_wait``
