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
     - 2 receivers, queue depth 2, sequence numbers 1 to 5, lane loss after
       2 triggers without a PRT message or at a PRT message naming a far
       dwell, lines always enabled
     - 5,951,289
     - 226 s
   * - dwell_pipeline
     - 2 links, queue depth 2, sequence numbers 1 to 4, dwells of one PRT
     - 446,248
     - 107 s

``make dwell-model-mutants`` plants one fault at a time in a copy of a model
(the list is ``model/murphi/mutants.tsv``) and fails unless the model reports
an error for every one. All 24 were caught. The 12 faults of
dwell_distribution were run on the model as it stands, and those of
host_channel and dwell_pipeline when those models last changed.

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

The counterexamples of the planted faults are replayed at the RGMII pins with
the links running, each as a check of its own named after the fault: the
datagram faults, the stale numbers, the old open and the command of another
session, and the host restart on a new port in case dr18_host_restart, and
the reset of the host port through the host PLL in case dr18_board_restart.
Faults on the host side (response_without_session, restart_without_lifetime,
refusal_without_open_lifetime) are planted in the host model and each fails
its check. Those on the board side are planted in the host port RTL for the
unit bench (``make hosttb-mutants``) and not at the pins.

Dwell message distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model contains the dwell queue, the dwell in force, the dwell named for
the next trigger, the acknowledgement that the board last read from each
receiver, the live set, and receivers that take messages and switch dwells by
the rules below. At each trigger the named dwell comes into force, the masks
change, the receivers switch and the dwell check is made at the flagged
header. The board chooses the dwell of the next trigger in a step of its own,
which can fall anywhere between that trigger and the next, so an
acknowledgement read before the choice counts toward it and one read after it
does not. The PRT message is sent only after the choice, and every copy of it
can be lost at every receiver. Links drop and lock again, and a return lane
can be lost, which the receiver sees, or noisy, which it does not, for any
number of PRTs or for good. The host appends descriptors at any time, and each
PRT may be the last of its dwell. The model checks these properties:

* a descriptor is named only when every live receiver has acknowledged its
  message, or after the dwell in force has repeated once;
* a dwell repeats at most once at a boundary, also while a receiver's return
  lane is lost or noisy;
* a live receiver holds the message of the dwell in force, with the same dwell
  number that the board sent under that sequence number;
* a receiver is unmasked only when it holds the messages of the dwell in force
  and of the queued dwell as the queue stands after that trigger;
* at the dwell check a live receiver runs the dwell in force, the one before
  it, the queued one or no dwell, and after the check every live receiver
  runs the dwell in force;
* a receiver that received the PRT message and holds the named message is
  never dropped by the check;
* every receiver can always become live again with the queue drained, also
  after an outage of several dwells.

A receiver takes a message whose sequence number follows the one it
acknowledges, ignores a repeat of its current or previous message, and
reports 0 while it holds no message. A receiver that holds no message takes
only a message with word 1 bit 8 set. A receiver that loses its return lane,
or is powered up, clears its acknowledgement to 0. A receiver that sees any
other sequence number has missed messages that the board no longer sends, and
treats it as a loss of the lane. It clears its acknowledgement and takes the
message if bit 8 is set, which is always so for the message of the dwell in
force. This is how a receiver rejoins after an outage of several dwells. The
board then sends it the message of the dwell in force with bit 8 set and the
queued message after it, and the receiver is live again once it has
acknowledged both. This clear and the clear on a PRT message that names a far
dwell (below) cover each other. A receiver that drops the clear on an
unexpected number still clears at the next PRT message, which names a far
dwell, and rejoins. Fault ``no_clear_on_unexpected`` therefore removes both
clears, and is reported as a receiver unmasked without the messages it
acknowledged. Removing only the clear on an unexpected number slows the
rejoin but breaks no property, so the model does not find it.

At a trigger a receiver switches as given under Return lane. When it switches
to the newer of the two messages it holds, it lets the older one go, so the
older message it holds is that of the dwell it runs unless it could not
switch. Under this rule a live receiver runs one of the four dwells listed in
the properties, and any three consecutive numbers and no dwell get different
codes. The model therefore compares sequence numbers in place of the code,
and the property fails if a live receiver runs any other dwell. A receiver
that instead keeps a dwell whose message it no longer holds can run an old
dwell for many dwells and be live while it does, and the code of such a dwell
can match that of the dwell in force (fault ``keep_dwell_unheld``). With bits
[2:0] of the number as the code, a receiver that lost its messages just
before a trigger runs no dwell, reports 0 as number 8 does, and stays live
(fault ``dwell_code_low_bits``, in which number 4 of the model stands for 8).

A receiver that hears no PRT message at SILENT triggers in a row forgets its
messages as on a loss of its lane, and runs no dwell from that trigger. The
board's view of its acknowledgement can then lag the newest number in use by
at most SILENT + 3 numbers. One is for the message that it had not yet taken
when its lane failed, one for each trigger up to and including the one after
it clears, because the board may read the clear only after that trigger, and
one for the queued dwell. In the system that is 7 of the 255 numbers. The
model has 5 numbers and counts SILENT = 2 triggers. With SILENT = 3 it
reports a receiver unmasked without the messages it acknowledged. Without the
rule a receiver on a noisy lane keeps its acknowledgement while the board
moves on, and the same error is reported (fault ``no_silent_lane_loss``).

The board sends each receiver the oldest message it has not acknowledged, the
dwell in force first. It sets bit 8 on the message of the dwell in force, and
on the message of the queued dwell while no dwell is in force. It compares
acknowledgements only for equality with the two sequence numbers in use, so
the numbers in flight must all differ. With numbers 1 to 3 the model unmasks
a receiver whose old acknowledgement equals the new queued number (fault
``small_sequence_space``).

A receiver whose return lane fails for good is dropped when the next dwell
comes into force, after one repeat, and the sequence goes on. A board that
repeats until every live receiver has acknowledged repeats twice (fault
``repeat_until_acknowledged``). A receiver that switches at the first PRT of
its next descriptor instead of by the PRT message runs the queued dwell at a
repeat, and a board that decides at the boundary trigger instead of taking its
choice puts a dwell in force that the PRT message did not name. Both drop
receivers that did everything right (faults ``switch_at_first_prt`` and
``choice_at_boundary``). Without the drop for a missing acknowledgement the
model finds no error, because every such receiver runs another dwell and
fails the dwell check at the same trigger.

The model assumes that a receiver with a working return lane receives at
least one copy of a dwell message in every PRT in which the board has one to
send. A lane may pass copies of the PRT message and lose every dwell message
copy. A receiver that is then named a dwell other than none, the dwell it
acknowledges or the one before or after it has missed messages, and treats
the PRT message as a loss of its lane. It clears its acknowledgement and its
messages and does not take the name. Without this rule the model finds a lane
that passes only PRT messages, whose receiver counts no silent trigger and
keeps its acknowledgement, and reports a receiver unmasked without the
messages it acknowledged (fault ``no_far_dwell_loss``).

The board reads an acknowledgement as soon as it changes, except after a
receiver clears it, when the read may come after the next trigger. One return
lane fails at a time. The numbers are renumbered after every trigger so that
the dwell in force is dwell 0, and the receivers are a scalarset, so states
that differ only by a rotation of the numbers or an exchange of the receivers
are merged. A receiver restart is modelled as a link drop followed by a loss
of the return lane, after which the receiver runs no dwell from its next
trigger. The rejoin path of the alignment unit is reduced to lock and
candidate. Lines are always enabled, so the rule that a named descriptor comes
into force after lines have been disabled is not covered. An earlier version,
with the choice made at the trigger, that disabled lines for one PRT at a time
checked 8,199,342 states in 269 s without an error, too close to the limit to
be kept.

Trigger pipeline
~~~~~~~~~~~~~~~~

The pipeline model follows dbf_dwell and the link states of dbf_align cycle by
cycle. Its tables are the descriptor queue as a circular buffer with a read
index and a level, the sequence number of each entry, the acknowledgement
register per link with its registered compares against every entry, and the
link state per link. The choice of the next trigger's dwell is registered once
per PRT and held until the trigger, which clears it. The choice reads the
registered compares and the queue level before the commit of its own cycle.
In every cycle the compares that decide a drop or a rejoin are taken against
the queue as it will stand after the trigger, according to the held choice,
and registered. In the trigger cycle *t0* the held choice pops the queue, the
alignment unit moves a candidate link to live or drops a live link, and the
line context is written.

The choice cycle stands for CHOICE_AT. In the model it can fall in any cycle
from *t0* + 3 to three cycles before the next trigger, and a commit, a frame
header or a loss of lock can arrive in any cycle before or after it,
including the choice cycle itself, *t0* and the cycles just before it. The
cycles between the choice and the trigger let the registered compares see
the held choice, and CHOICE_AT leaves 8,600 of them before the earliest next
trigger.
The first trigger after a reset comes with nothing chosen, as in dbf_dwell,
and takes no descriptor.

The only bypass is that the acknowledgements that decide a rejoin or a drop
are compared with the dwell in force and the queued dwell as they will stand
after the trigger. There is no stall. A commit into a full queue is refused
on the register bus. The model checks the pipeline against the atomic rules
of the distribution model in every cycle. The choice is checked against the
rule applied to the acknowledgements and queue level that its compares saw,
and the masks, the dwell in force and the line context at each trigger
against the rule applied to the acknowledgements of the cycle before. Without
the bypass a link is unmasked without the message of the newly queued dwell
(fault ``no_rejoin_bypass``). A level update that ignores a push and a pop in
the same cycle loses a descriptor (fault ``level_push_and_pop``). A board
that decides at the trigger from the compares of that cycle, instead of
taking the held choice, takes descriptors that the choice did not name (fault
``choice_at_trigger``).

Because the compares are registered, a frame header in the choice cycle or
the cycle before it counts as arriving after the choice. A commit in the
cycle before the trigger, and a frame header in the two cycles before it,
count as arriving after the trigger. The compare of an entry written in the
same cycle is forced false, because its number has never been sent. The
model also found that a stale acknowledgement left over from an earlier dwell
can equal a newly committed number once the queue wraps. This cannot happen
in the system, because every locked link's acknowledgement is read at least
once per PRT and lies in the window of the distribution model, and the model
assumes that window at every trigger.

The model is cut to dwells of one PRT, so that every trigger is a boundary,
and to dwell identities equal to the sequence numbers. It therefore leaves out
triggers in the middle of a dwell, which the distribution model covers, and
it cannot tell two dwells with the same number apart. The links are a
scalarset, and the registers that only a trigger reads are left undefined in
the cycles after which no trigger can come. Without that, the model passed
1,220,000 states in 208 s with its queue still growing.

Decisions
~~~~~~~~~

Unit tests are in tb/unit/ctrl_dev unless another place is named.

.. list-table::
   :header-rows: 1

   * - Case found
     - Decision
     - Test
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
   * - A receiver that missed the PRT messages of several dwells keeps an
       old dwell whose message it no longer holds, and is made live when the
       dwell-in-use field of that dwell matches the dwell in force.
     - Decided. A receiver runs the named dwell if it holds its message,
       otherwise the older message it holds, and no dwell if it holds none.
       It holds at most two messages.
     - dwell_check in tb/unit/align_dev, dr14_dwell_code at top level
   * - A receiver that lost its messages just before a trigger runs no dwell,
       reports 0, and passes the check against a dwell whose number is a
       multiple of 8.
     - Decided. The dwell in use is 0 for none and 1 + ((n - 1) mod 7) for
       number n, which differs for any three numbers in a row, also across
       255 to 1.
     - sequence_wrap, dwell_check in tb/unit/align_dev, dr14_dwell_code at
       top level
   * - A receiver on a noisy lane that misses 254 dwells or more sees the
       current number again and takes nothing.
     - Decided. A receiver that receives no good PRT message before 4
       triggers in a row treats it as a loss of its return lane.
     - dr14_dwell_code and dr15_return_pair at top level
   * - A lane that passes PRT messages and loses every dwell message lets
       the acknowledgement age without a silent trigger.
     - Decided. A PRT message that names a dwell other than none, the
       acknowledged one or the one before or after it counts as a loss of
       the return lane.
     - dwell_distribution model, dr17_far_dwell at top level

The choice of the next dwell is registered once per PRT and the drop and
rejoin compares in every cycle, so that the link state logic of the alignment
unit and the PRT message start from flops. Each dwell message and PRT message
on the return lane is followed by one RL_IDLE word, so that the receiver's
acknowledgement reaches the board before the lane chooses its next message.
Without it the same message was sent twice in the stale_view_restart test.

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
