Protocol models
---------------

The host command channel, the distribution of dwell messages to the receivers
and the trigger pipeline that reads and writes the dwell state are checked in
Murphi with rumur before and alongside their RTL. The models are in
``model/murphi`` and ``make model`` builds and runs them, each with a time-out
of 300 s. The verifier is generated with two threads and stuck-state deadlock
detection, and compiled with ``cc -O2 -mcx16``. A message that a state does not
expect is an error in every model. Idle fields are left undefined so that
states that differ only in stale contents are merged.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - Size checked
     - States
     - Time
   * - host_channel
     - sequence space 6, lifetime 1 command, 3 session identifiers, 3
       commands and 2 responses in flight, 2 payloads, one host restart and
       one reset of the host port
     - 1,492,611
     - 55 s
   * - dwell_distribution
     - 2 receivers, queue depth 2, sequence numbers 1 to 4
     - 3,740,444
     - 60 s
   * - dwell_pipeline
     - 2 links, queue depth 2, sequence numbers 1 to 4, dwells of one PRT
     - 1,353,117
     - 210 s

``make dwell-model-mutants`` plants one fault at a time in a copy of a model
(the list is ``model/murphi/mutants.tsv``) and fails unless the model reports
an error for every one. All nine were caught.

Host command channel
~~~~~~~~~~~~~~~~~~~~

The host has at most one command outstanding. It retransmits the outstanding
command with the same session identifier, sequence number and payload until
it accepts a response, and it accepts only a response that carries the
outstanding sequence number and its own session identifier. The board holds
one session with its identifier, the sequence number it expects and the
response of the last command it executed. A command of that session with the
expected number is executed and the number advances, a command with the number
just below it gets the stored response again, and any other number within the
half of the space behind the expected number is dropped.

With one stored response a window of one command is required. With two
commands outstanding, a lost response to the first leaves the host
retransmitting a number that the board no longer answers. The model removes
the resend of the stored response (fault ``no_stored_response``) and finds the
host stuck for ever, which is the same failure.

The session rules of the Host port section are kept, and the model needs two
more rules on the datagram lifetime:

* for the datagram lifetime after a reset of its host port the board answers
  no command;
* a host that receives result 1 less than the datagram lifetime after it last
  sent an open of its session waits until that lifetime has passed before it
  opens a new session.

Both keep an open that is still in flight from reopening a session that the
board has lost. Without the first rule, a copy of an open sent before the
reset reopens the session at a number that the host has already passed, and a
copy of a command that was executed and answered runs again (fault
``board_without_lifetime``). Without the second, a host that was still
retransmitting its open when the board was reset accepts a response from
before the reset and gets result 1 for its first command. An open that it sent
after the reset then reopens the old session, and the refused command runs
after the host has the response to its next open (fault
``refusal_without_open_lifetime``).

The host learns of a reset of the host port only through result 1, and a
command answered with result 1 may have been executed. It may have run before
the reset, or after it in its own session when that session was opened less
than a lifetime before the reset. It never runs after the host has the
response to its next open. Each command is therefore executed at most once
within a session, but a refused command can run once in its old session and
once more in the new one. This is the reason the host reads DWELL_STATUS in
the new session before it repeats a descriptor commit, and that read sees
every earlier run.

The network loses, duplicates and reorders datagrams in both directions, with
up to 3 commands and 2 responses in flight. In each run the host can restart
once and the board can reset its host port once, at any point. A datagram is
assumed to leave the network within LIFE = 1 command of the newest one, and a
datagram of an earlier session within LIFE commands after the next open. A
datagram still in flight then lags the expected number by at most LIFE + 1,
and the sequence space must hold more than 2·(LIFE + 1) numbers so that this
lag lies in the half behind. The model uses 6 numbers, and with 4 it executes
a stale command (fault ``small_sequence_space``). The 32-bit space leaves a
margin of about 2·10\ :sup:`9` commands over any real datagram lifetime.

The three lifetime waits are conditions on the network. A restarted host opens
only when nothing is in flight, a refused host opens once no open of its
session is in flight, and the board answers again once no command sent before
its reset is in flight. Session identifiers are a scalarset of 3. The host
draws one that differs from the session in force and from every identifier in
flight, which stands for the random 16-bit draw.

The model checks these properties:

* a command is executed only at the expected number of its own session and
  while the host waits for it, or, if it was refused or lost in a host
  restart, before the host has the response to its next open;
* within a session each command is executed at most once;
* every accepted response matches its command, and the response to an open
  is accepted only after the board has opened that session;
* in the host's session the board is at most one command ahead of the host;
* from every state the host can reach an open session with no command
  outstanding.

A restart always leads back to an open session, so the last property has
force in the states where the run's restart and reset are spent. There a board
that drops the commands of a session it no longer holds, instead of answering
result 1, leaves the host retransmitting for ever (fault ``no_refusal``). A
board that takes an open with the identifier in force as a new open sets the
expected number back (fault ``open_in_force_reopens``), and a board that
executes a repeat again runs the command twice (fault ``repeat_executes``). A
restarted host that opens without waiting lets a copy of its earlier open
reopen the old session, and the lost command runs after the host has the
response to its new open (fault ``restart_without_lifetime``). A host that ignores the session
identifier of a response takes a response of the old session for the answer
to its open (fault ``response_without_session``).

The model leaves out the operations of a command and their register bus
status, for which one payload of 2 values stands. It also leaves out a drawn
identifier that equals the session in force. A restarted host cannot know
that identifier, so this happens with a probability of 2\ :sup:`-16` per
restart. The open is then an ordinary command of the session in force, and
unless its number is the expected one or the one below it the board never
answers it. With LIFE = 2 and 8 sequence numbers the run passed 11 million
states in 150 s without finishing, so the lifetime was cut to one command.

Dwell message distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model contains the dwell queue, the dwell in force, the acknowledgement
that the board last read from each receiver, the live set, and receivers that
apply messages by the rules below. Dwell messages are lost freely, links drop
and lock again, and a receiver can lose its return lane. The host appends
descriptors at any time, and each trigger may or may not be the last PRT of
the dwell in force. It checks these properties:

* a dwell becomes in force only when every live receiver has acknowledged its
  message, or after the dwell in force has repeated once with the underrun
  flag;
* a live receiver holds the message of the dwell in force, with the same dwell
  number that the board sent under that sequence number;
* a receiver is unmasked only at a trigger and only when it holds the messages
  of the dwell in force and of the queued dwell as the queue stands after that
  trigger;
* every receiver can always become live again with the queue drained.

The receiver rules that the model fixes are these. A receiver takes a
message whose sequence number follows the one it acknowledges, ignores a
repeat of its current or previous message, and reports 0 while it holds no
message. A receiver that holds no message takes only a message with word 1
bit 8 set. A receiver that loses its return lane, or is powered up, clears its
acknowledgement to 0. A receiver that sees any other sequence number has
missed messages that the board no longer sends, and treats it as a loss of
the lane. It clears its acknowledgement and takes the message if bit 8 is
set, which is always so for the message of the dwell in force. This is how a
receiver rejoins after an outage of several dwells. The board then sends it
the message of the dwell in force with bit 8 set and the queued message after
it, and the receiver is live again once it has acknowledged both.

The board sends each receiver the oldest message it has not acknowledged, the
dwell in force first. It sets bit 8 on the message of the dwell in force, and
on the message of the queued dwell while no dwell is in force. It compares
acknowledgements only for equality with the two sequence numbers in use, so
the numbers in flight must all differ. A receiver can be one message behind
the dwell in force while the queue holds further descriptors, so the space
must exceed the queue depth by 2. With numbers 1 to 3 and depth 2 the model
unmasks a receiver whose old acknowledgement equals the new queued number
(fault ``small_sequence_space``). The 255 numbers of the RTL cover depth 4.

The model assumes that a receiver with a working return lane receives at least
one copy of a dwell message in every PRT in which the board has one to send,
and that the board reads every locked link's acknowledgement at least once per
PRT. A dwell message takes 8 words of 128 cycles, so a PRT of 25,000 cycles
holds about 20 copies. PRT messages are not modelled beyond that use of the
lane, because they carry no sequence number and are never acknowledged. A
receiver restart is modelled as a link drop followed by a loss of the return
lane. The rejoin path of the alignment unit is reduced to lock and candidate,
and the dwell length to one or two PRTs.

Trigger pipeline
~~~~~~~~~~~~~~~~

The pipeline model follows dbf_dwell and the link states of dbf_align cycle by
cycle. Its tables are the descriptor queue as a circular buffer with a read
index and a level, the sequence number of each entry, the acknowledgement
register per link with its registered compares against every entry, and the
link state per link. In every cycle the boundary decision is computed from
those registers and registered. In the trigger cycle *t0* the registered
decision pops the queue, the alignment unit moves a candidate link to live or
drops a live link, and the line context is written. The line start follows at
*t0* + 1. A commit, a frame header or a loss of lock can arrive in any cycle,
including *t0* and the cycles just before it.

The only bypass is that the acknowledgements that decide a rejoin or a drop
are compared with the dwell in force and the queued dwell as they will stand
after the trigger. There is no stall. A commit into a full queue is refused on
the register bus. The model compares the pipeline in every cycle with the
atomic rule of the distribution model, applied to the acknowledgements and
queue level that the registered decision saw. Without the bypass a link is
unmasked without the message of the newly queued dwell (fault
``no_rejoin_bypass``), and a level update that ignores a push and a pop in the
same cycle loses a descriptor (fault ``level_push_and_pop``).

Because the decision and the compares are registered, a commit in the cycle
before the trigger, and a frame header in the two cycles before it, count as
arriving after the trigger. The compare of an entry written in the same cycle
is forced false, because its number has never been sent. The model also found
that a stale acknowledgement left over from an earlier dwell can equal a newly
committed number once the queue wraps. This cannot happen in the system,
because every locked link's acknowledgement is read at least once per PRT and
lies in the window of the distribution model, and the model now assumes that
window at every trigger. Triggers are at least TRIG_HOLDOFF apart, and the
model allows any gap of three cycles or more. With triggers in consecutive
cycles the registered decision is stale, and the model finds the grace counter
overflowing.

The first version of this model, with dwells of one or two PRTs and dwell
identities twice the sequence space, ran past five minutes. It was cut to
dwells of one PRT, so that every trigger is a boundary, and to dwell
identities equal to the sequence numbers. It therefore leaves out triggers in
the middle of a dwell, which the distribution model covers, and it cannot tell
two dwells with the same number apart.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case found
     - Decision
     - Test in tb/unit/ctrl_dev
   * - A receiver loses its return lane after the board last read its
       acknowledgement and before a trigger, and is unmasked or kept live with
       a stale acknowledgement.
     - Accepted. The board masks it at the next trigger, because its
       acknowledgement no longer covers the dwell in force.
     - lane_loss_before_trigger
   * - A receiver that forgot its messages applies the queued message while
       the board still reads its old acknowledgement, and then acknowledges a
       dwell it never received.
     - Word 1 bit 8 marks the messages that a receiver holding nothing may
       apply.
     - stale_view_restart, in_force_flag
   * - At start-up no dwell is in force and receivers that hold nothing never
       apply the queued message, so every live receiver is dropped after the
       grace PRT. Found in simulation, because the model's safety properties
       hold in this case.
     - Bit 8 is also set on the queued message while no dwell is in force.
     - normal_change
   * - A link rejoining at a boundary has the old queued message but not the
       one queued behind it.
     - Acknowledgements are compared with the queue after the trigger.
     - rejoin_across_boundary
   * - A live receiver is dropped at the first boundary for a descriptor
       committed just before it.
     - One repeated PRT with the underrun flag before unacknowledged
       receivers are dropped.
     - late_descriptor, lost_message
   * - A commit and a pop in the same cycle.
     - The level counts both, and the commit is queued behind the taken
       descriptor.
     - commit_at_trigger
   * - Old acknowledgements alias new sequence numbers.
     - Numbers 1 to 255, 0 never sent.
     - sequence_wrap

The decision is registered in the cycle before the trigger so that the link
state logic of the alignment unit starts from flops. Each
dwell message and PRT message on the return lane is followed by one RL_IDLE
word, so that the receiver's acknowledgement reaches the board before the
lane chooses its next message. Without it the same message was sent twice in
the stale_view_restart test.

Register bus across a proc reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge holds a proc request as a level with its address and data until
the proc side raises its acknowledge level, and the proc side drops the
acknowledge when the request falls. The host side reads the proc reset
through a two-stage synchronizer. A request to proc while that reset is seen
is answered at once with status 1, and a request in flight when it is seen is
answered with status 1 and withdrawn. After a proc reset the proc side takes a
request only once it has seen the request low, so a request that was answered
with status 1 is never performed later. A host write issued in the first host
cycles after a proc reset ends is therefore answered with status 1 and not
performed, or performed and answered with status 0, and never lost without a
status. In the first_cycle_after_reset test the writes at host cycles 0 and 1
after the release were refused and those at cycles 2 to 11 were performed.

An access answered with status 1 because the reset began while it was in
flight may already have been performed. A register it wrote is reset anyway,
but a weight or reference write may remain in memory. An access answered with
status 3 (1,024 host cycles without an acknowledge) may still be performed
when the proc clock returns.

Line end and in-use flags
~~~~~~~~~~~~~~~~~~~~~~~~~

The line end of each line is handed to the lane 30,000 cycles after its line
start, after the last reference read (T_GATE0 + 2,580·7) and 400 cycles before
the limit of T_GATE0 + 20·1,000. A host write to a weight set or reference
named by a line between its line start and that point sets flag 5 or 6 in the
line-end frame.
