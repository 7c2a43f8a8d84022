========================
sao_engine Design Review
========================

The plan of ``sao_engine`` was reviewed twice, the plan of change ECO 1
(release 1.1) once and the plan of release 1.2 once. The table lists every
fault that the reviews showed with a failing case, rows 1 to 13 from the
first review, rows 14 to 17 from the second, rows 31 to 37 from the review
of ECO 1 and rows 41 to 47 from the review of release 1.2, and in rows 18
to 30, 38 to 40 and 48 to 51 the faults that later tests, probes and flow runs
showed, each with its severity, its fix and the test or run that shows the
fix, or what is still open. A bench run is one of
the twelve runs of the top-level testbench (``sao_engine_tb``) that the
sign-off's bench check runs. ``make sim`` also runs the case
``header_chain`` alone, and all thirteen pass on the RTL.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| No. | Failing case                                 | Severity | Fix                                        | Test or run                        |
+=====+==============================================+==========+============================================+====================================+
| 1   | Cb and Cr chose their type and edge class    | Serious  | The Cb search keeps its cost and offsets   | Bench run chroma passes on the     |
|     | separately. With Cb best alone at edge class |          | for each shared choice, and the Cr search  | RTL.                               |
|     | 1 and Cr best alone at band position 14, the |          | takes the choice with the lowest Cb + Cr   |                                    |
|     | links carried a chroma pair that no          |          | cost.                                      |                                    |
|     | bitstream can code.                          |          |                                            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 2   | At an 800-cycle period with lambda 100 for   | Serious  | A per-CTU descriptor travels with the      | Bench run workload, with lambda    |
|     | CTU n and 160 for CTU n+1, the Cr search and |          | statistics handoff. The rate table is      | changing on every CTU, passes on   |
|     | merge of CTU n used 160, and its up entry    |          | computed at the luma handoff and held      | the RTL.                           |
|     | was written at the column of CTU n+1 because |          | until that CTU's merge ends.               |                                    |
|     | a header register had been overwritten.      |          |                                            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 3   | With sf_ready low for 1,000 cycles and both  | Serious  | A pass starts only when each output queue  | Bench run links passes on the RTL. |
|     | queue entries full, the merge waited inside  |          | has an entry that no earlier pass has      |                                    |
|     | a fixed-schedule pass while the next CTU's   |          | reserved. The pass reserves it and the     |                                    |
|     | components arrived, so results were lost or  |          | link releases it.                          |                                    |
|     | the next left candidate was priced against   |          |                                            |                                    |
|     | the wrong parameters.                        |          |                                            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 4   | With the pass starting after the whole CTU   | Serious  | The sequencer trails the input in the same | The latency check runs in every    |
|     | was written, the decision came at least 928  |          | bank by one strip and two words, and the   | bench run and passes on the RTL.   |
|     | cycles after the last sample at 8 lanes,     |          | input writes in the bank's third slot.     | The worst decision latency is 256  |
|     | against 768, and 1,227 against 1,024 at 6    |          |                                            | cycles against 768. The sustained  |
|     | lanes.                                       |          |                                            | CTU period in workload is 774      |
|     |                                              |          |                                            | cycles against 800.                |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 5   | Header (5,10), 700 sample beats, header      | Serious  | Every header gets exactly one decision, a  | Bench run framing passes on the    |
|     | (6,10). The links got one beat fewer than    |          | dropped CTU being sent with SAO off and no | RTL.                               |
|     | headers, so every later decision was shifted |          | merge. Stray beats are discarded until a   |                                    |
|     | by one CTU, and CTU (5,11) used the bottom   |          | header. A dropped CTU breaks the left      |                                    |
|     | row and parameters of (5,9).                 |          | chain and clears the valid bit of its      |                                    |
|     |                                              |          | column.                                    |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 6   | With ready registered, sf_ready high in two  | Serious  | Every output comes from a flip-flop.       | Bench runs links (ready toggling   |
|     | successive cycles repeated a beat. A         |          | ec_ready and sf_ready only enable their    | every cycle) and regs              |
|     | registered hreadyout could not see the       |          | link's output register, and the            | (back-to-back accesses with IDLE   |
|     | address phase and returned stale hrdata.     |          | address-phase decode feeds the data-phase  | between) pass on the RTL.          |
|     |                                              |          | flip-flops, within the port budgets.       |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 7   | With rst_n held low and clk stopped, a read  | Serious  | rst_n is also synchronized into fab_clk.   | Bench run core_reset passes on the |
|     | raised a request that was never              |          | While the core is in reset every access    | RTL.                               |
|     | acknowledged, and hreadyout stayed at 0.     |          | gets the two-cycle ERROR, and a pending    |                                    |
|     |                                              |          | request ends with ERROR.                   |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 8   | A two-flop synchronizer on fab_rst_n kept    | Serious  | fab_rst_n is released synchronously to     | Bench run fab_reset passes on the  |
|     | the slave in reset for two more edges while  |          | fab_clk, as HRESETn is. It reaches the     | RTL.                               |
|     | hreadyout showed 1, so a NONSEQ write in the |          | slave through a two-flop synchronizer, but |                                    |
|     | first cycle after release completed OKAY and |          | the address-phase registers and the        |                                    |
|     | was lost.                                    |          | waiting flag load on every accepted        |                                    |
|     |                                              |          | transfer whatever the synchronizer shows,  |                                    |
|     |                                              |          | so the access of the first cycle after     |                                    |
|     |                                              |          | release is kept.                           |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 9   | A pass started partway through a multi-word  | Minor    | Lambda scale and bit-cost table have a     | Bench run commit passes on the     |
|     | bit-cost table update and was priced with a  |          | staging copy that a commit makes active at | RTL.                               |
|     | mix of old and new entries.                  |          | the next luma handoff.                     |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 10  | The typical-only SRAM view asks 50 ps of     | Minor    | The SRAM clock pins hang on the register   | Run 6: 4,333 hold buffers after    |
|     | hold at every corner. A station register     |          | tree ahead of their station registers.     | the tree and 6,288 in all, 2,466   |
|     | beside a macro launches in 43 to 50 ps at    |          | Since run 7 each SRAM clock is a chain of  | of them on SRAM inputs; one tap    |
|     | FF, 10 to 17 ps short on each of the 2,078   |          | its own, aimed 25 ps ahead at FF.          | 134 ps late. Run 7: every tap 15   |
|     | SRAM inputs.                                 |          |                                            | to 40 ps ahead at FF; no SRAM      |
|     |                                              |          |                                            | input misses hold at sign-off.     |
|     |                                              |          |                                            | Runs 10 and 13 (make               |
|     |                                              |          |                                            | hold-classes): 2,832 buffers after |
|     |                                              |          |                                            | the tree and 3,739 in the final    |
|     |                                              |          |                                            | database, none on an SRAM input;   |
|     |                                              |          |                                            | hold +8.7 ps at FF at sign-off.    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 11  | Seven separate macro pairs with 2 um halos   | Minor    | The pairs abut back to back, which makes   | The floorplan check in CI passes,  |
|     | need 346 um against a core of about 347 um,  |          | the row 322 um long. The fit is checked    | with a macro row of 318.3 um in a  |
|     | and the floorplan reads the netlist before   |          | again at RTL freeze.                       | core of 377.46 um at 47.99%        |
|     | the scan flip-flops are swapped in.          |          |                                            | utilization.                       |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 12  | M6 and M8 are both horizontal, so the        | Minor    | M8 drops to M5 at their crossings through  | Run 9 sign-off: 0 judged DRC       |
|     | planned M6 to M8 via stacks had no crossings |          | single M6 and M7 pads, six cuts a layer. A | markers, static drop 2.77% on VDD  |
|     | to sit on.                                   |          | script places the M7 pads off the reserved | and 2.22% on VSS against 3% (the   |
|     |                                              |          | tracks.                                    | same as runs 7 and 8). Reserved    |
|     |                                              |          |                                            | tracks: floorplan check passes on  |
|     |                                              |          |                                            | the final database, 0 hits in the  |
|     |                                              |          |                                            | GDS (run 9). Runs 12 and 13        |
|     |                                              |          |                                            | (release 1.0) sign-off: the same   |
|     |                                              |          |                                            | (0 DRC markers, 2.77% and 2.22%, 0 |
|     |                                              |          |                                            | hits on the reserved tracks,       |
|     |                                              |          |                                            | floorplan check passes).           |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 13  | With scan_en held at 1, OpenSTA passes no    | Minor    | The flow's constraints leave scan_en free. | Runs 8 and 9 sign-off: shift-mode  |
|     | clock edge through the clock gates, so the   |          | Case analysis holds it only in the         | hold is met at every corner, in    |
|     | flow left the shift paths into gated         |          | sign-off modes.                            | run 9 +9.1 ps at FF, +14.5 ps at   |
|     | registers without hold repair, while         |          |                                            | TT and +23.1 ps at SS, with 0      |
|     | sign-off times them.                         |          |                                            | shift-mode setup misses (+311 ps   |
|     |                                              |          |                                            | at SS).                            |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 14  | At 8 lanes a stalled link left CTUs n and    | Serious  | The beat that completes a CTU is held at   | Bench run stall_recovery holds one |
|     | n+1 complete in the two banks. The link      |          | smp_ready until that CTU's pass has issued | link at 0 in 25 scenarios (from    |
|     | recovers and pass n starts at cycle 0, its   |          | word group 191 (Specification, section     | before the first header, in        |
|     | bank is released at 768, and CTU n+2 enters  |          | 5.4), which keeps every decision within    | mid-stream, and from 0 to 4 beats  |
|     | from 768 to about 1,537. Pass n+1 ends at    |          | its deadline. No beat is taken while the   | after a header-only CTU opened in  |
|     | 1,536 and pass n+2 starts, its Cr search     |          | CTU being received, or one that the beat   | the middle of a CTU) and checks    |
|     | ends 896 cycles later and its merge at       |          | just taken could open, would find no       | every link beat against max(t_end  |
|     | 2,464, which is 927 cycles after the last    |          | output queue entry left after the passes   | + 768, t_prev + 1). It passes on   |
|     | sample of CTU n+2, against 768.              |          | ahead of it, and each queue has three      | the RTL. Rows 0 to 2, 4 to 6 and 9 |
|     |                                              |          | entries (Specification, section 5.5).      | to 11 of its stall table fail on   |
|     |                                              |          |                                            | the input before the repair of the |
|     |                                              |          |                                            | ready logic.                       |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 15  | fab_rst_n falling close to a fab_clk edge    | Serious  | fab_rst_n reaches the slave only through a | Bench run fab_reset: a write of 3  |
|     | cleared some request address bits one cycle  |          | two-flop synchronizer. The request's       | over 5 to CTRL met by fab_rst_n    |
|     | before the write flag and data, so a write   |          | address, data and write-flag registers     | 1,300 ps after its address edge,   |
|     | in flight could land on another core         |          | have no reset and load only when an access | with hwdata 0 from the fall, then  |
|     | register. A reset that fell in a write's     |          | is accepted, the write data has its own    | 32 writes to CTRL, SCALE and       |
|     | data phase launched the write with the       |          | register from the first data-phase edge,   | BITCOST with the fall swept from   |
|     | hwdata of the master in reset.               |          | and the request is raised only once the    | 400 ps before to 2,400 ps after    |
|     |                                              |          | synchronizer has shown the reset high at   | the address edge, each read back   |
|     |                                              |          | the address edge and the two edges after   | as its old or new value. It passes |
|     |                                              |          | it. The read-data register in clk is built | on the RTL and fails on the slave  |
|     |                                              |          | the same way.                              | before the repair (CTRL reads 0).  |
|     |                                              |          |                                            | RTL simulation cannot show a       |
|     |                                              |          |                                            | partial load, so that part of the  |
|     |                                              |          |                                            | fix is structural.                 |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 16  | Software wrote the staging copy again after  | Minor    | COMMIT reads 1 while the commit is         | Bench run commit passes on the     |
|     | setting COMMIT and before the luma handoff,  |          | pending, and a write to the staging copy   | RTL. It also checks that a pending |
|     | so the next CTU was priced with a table that |          | then gets ERROR and changes nothing.       | commit survives dropped CTUs (case |
|     | mixed two updates.                           |          |                                            | commit_drop).                      |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 17  | The valid bit of each up-neighbour entry was | Serious  | The valid bits are flip-flops, one per     | Bench run up_reset with its        |
|     | stored in the up-parameter SRAM, which the   |          | column (column_valid), cleared by the core | after_reset case passes on the     |
|     | core reset does not clear, so a CTU after a  |          | reset and set only when a CTU at that      | RTL.                               |
|     | core reset used parameters and line-buffer   |          | column completes.                          |                                    |
|     | samples from before the reset.               |          |                                            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 18  | Three header-only CTUs at the start of the   | Serious  | After a flush row the next flush row       | Bench case header_chain (in run    |
|     | stream, or four after a complete CTU. Each   |          | follows 8 cycles later instead of 128,     | framing and alone) passes on the   |
|     | dropped CTU held the window for 384 cycles,  |          | since a flush row starts no search. The    | RTL, with the latest decision 537  |
|     | so the third was decided 1,032 cycles after  |          | 128-cycle spacing after a searched         | cycles early. It failed before the |
|     | its end, against 768.                        |          | component stays.                           | fix. With a link stalled the same  |
|     |                                              |          |                                            | chains run in bench run            |
|     |                                              |          |                                            | stall_recovery (row 14).           |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 19  | A pending COMMIT was taken by a CTU that a   | Minor    | The specification gives the commit to the  | Case commit_cut in bench run       |
|     | header cut short after its luma handoff,     |          | first CTU not known to be dropped at its   | commit passes on the RTL. Held     |
|     | while the reference model gave it to the     |          | luma handoff, whether or not it is cut     | after 300 beats instead of 700 it  |
|     | next complete CTU, so COMMIT read 0 one CTU  |          | short later. The model follows the RTL.    | fails, as expected.                |
|     | earlier than the model expected.             |          |                                            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 20  | Run 6 at SS: the rate step to an evaluator   | Serious  | Each evaluator sums delta and the rate     | Bench, mutants and coverage pass.  |
|     | cost missed by 42.9 ps on 45 endpoints. The  |          | step a cycle ahead into an increment       | Run 7 sign-off: setup +3.8 ps at   |
|     | cost loop added three operands in one cycle, |          | register. The rate step is copied on the   | SS, met at every corner and mode.  |
|     | from a flop on the step gate's late branch.  |          | evaluators' branch and the strobes are     |                                    |
|     |                                              |          | registered. The search ends at cycle 125   |                                    |
|     |                                              |          | of 128.                                    |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 21  | In shift mode the tester's rst_n reached     | Minor    | The tester holds rst_n and fab_rst_n high  | Sign-off sdc, exceptions,          |
|     | u_ahb and the core synchronizer past the     |          | for the whole shift, and the shift         | constrained, crossings and slack   |
|     | bypassed synchronizers, timed against its 2  |          | constraints hold rst_n at 1 by case        | on the run 6 database: the rst_n   |
|     | ns budget and the 0.941 ns crossing bound:   |          | analysis. The functional bound stays.      | misses in shift mode are gone.     |
|     | -1.95 ns.                                    |          |                                            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 22  | From a random start state, the immediate     | Minor    | The assertions in sao_output, sao_search   | Bench run regs from a random       |
|     | assertions in sao_output fired before reset  |          | and sao_merge start once a reset has been  | state, 40 seeds: no assertion      |
|     | had acted, in 4 of 6 seeds.                  |          | seen, through a flag that only the checks  | fires.                             |
|     |                                              |          | read.                                      |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 23  | Run 6: the CTU bank A slice 1 SRAM took a    | Serious  | Each SRAM clock is a chain of its own,     | Run 7: see row 10. The sample-port |
|     | tree net 92 um away and was clocked 134 ps   |          | aimed 25 ps ahead of its earliest          | chains came out up to 57.6 ps      |
|     | late. Only 4 of 16 SRAMs were ahead of their |          | launching register at FF, within 15 to 40  | ahead of the mean at SS, over the  |
|     | launching registers at FF, and SRAM inputs   |          | ps. Scan chains are ordered by clock leaf  | port skew limit of 47.05 ps, which |
|     | took 2,466 of the 6,288 hold buffers.        |          | after the tree, and the sample-port        | stays open.                        |
|     |                                              |          | registers get chains of their own.         |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 24  | Run 7: the sample-port clock chains, aimed   | Serious  | The chains are aimed 15 ps after the mean. | Run 8 sign-off: port skew 46.0 ps  |
|     | 10 to 20 ps ahead of the mean from placement |          | The global-route hook adds a stage to a    | at SS (the chain registers late,   |
|     | estimates, came out 30 to 60 ps ahead at     |          | chain still more than 20 ps ahead, and the | not early) against 47.05 ps, and   |
|     | sign-off (57.6 ps at SS against 47.05 ps),   |          | ECO one to a chain more than 40 ps ahead   | hold met at every corner and mode  |
|     | and their registers' paths into the staged   |          | at the extraction.                         | (+7.2 ps at FF). Runs 9, 10, 12    |
|     | words missed hold by 8.5 ps at FF.           |          |                                            | and 13: 46.5, 46.95, 46.95 and     |
|     |                                              |          |                                            | 46.95 ps. Run 11 aimed the chains  |
|     |                                              |          |                                            | 5 ps after the mean: the chains on |
|     |                                              |          |                                            | a leaf net could not follow (38.6  |
|     |                                              |          |                                            | to 42.1 ps late at the tree        |
|     |                                              |          |                                            | against 34 to 38 in run 10), and   |
|     |                                              |          |                                            | it was stopped; the aim stays at   |
|     |                                              |          |                                            | 15 ps. Open: 0.1 ps of margin.     |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 25  | The ECO's detailed route never completed:    | Serious  | The ECO extracts the routed database in a  | Run 8: 180 cells added, 0 markers  |
|     | 2.7 and 1.7 million markers in runs 6 and 7, |          | session of its own, repairs, and then      | in 53 minutes (a full detailed     |
|     | and in run 8, with the untouched wires kept, |          | destroys every signal wire while every net | route); setup -4.6 to +4.8 ps,     |
|     | DRT-1231 on an untouched pin in the router's |          | keeps its guides, so the router takes all  | hold -4.5 to +7.2 ps at its        |
|     | third iteration.                             |          | pins' access afresh. It is a make stage    | extraction, equal to the           |
|     |                                              |          | between route and final.                   | sign-off's. Run 10: 180 cells, 0   |
|     |                                              |          |                                            | markers in 38 minutes, but the     |
|     |                                              |          |                                            | full reroute moved an untouched    |
|     |                                              |          |                                            | path to -0.02 ps of setup, which   |
|     |                                              |          |                                            | fails the sign-off. Run 13: 180    |
|     |                                              |          |                                            | cells, 0 markers in 34 minutes.    |
|     |                                              |          |                                            | The touched-net route              |
|     |                                              |          |                                            | (flow/eco_route.tcl) stopped with  |
|     |                                              |          |                                            | DRT-1231 on both tries in the lab  |
|     |                                              |          |                                            | on run 10's database and is not    |
|     |                                              |          |                                            | the default; see row 27. Open: the |
|     |                                              |          |                                            | ECO is a full detailed route.      |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 26  | Run 8: a register hung alone on a net of     | Minor    | The leaf split also takes a net with one   | On the run 8 global-route database |
|     | leaf buffers of the u_input word gate, which |          | register (commit 57f1d41).                 | the split finds exactly this net   |
|     | the tree builder spread over 46 x 51 um,     |          |                                            | and takes the register from 85.1   |
|     | reached 76.1 ps of clock slew at TT against  |          |                                            | to 12.3 ps in the estimate. Run 9  |
|     | 60 ps. The global-route hook's leaf split    |          |                                            | sign-off: clock slew 42.6 ps at TT |
|     | passed the net by, as it took only nets with |          |                                            | against 60 ps, 0 of 17,495 clock   |
|     | two registers or more.                       |          |                                            | pins over.                         |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 27  | Run 10: the ECO's full reroute moved a path  | Serious  | After the reroute the ECO extracts again   | Lab on run 10's database: -0.02 to |
|     | that the repair had left at +10.2 ps to      |          | and repairs a setup slack below 2 ps by Vt | +5.7 ps, 2 swaps. Run 12: +5.7 ps  |
|     | -0.02 ps of setup at SS, which failed the    |          | swap alone (5 ps aim), which keeps         | at sign-off, but its trim session  |
|     | sign-off.                                    |          | footprint, pins and wires                  | had lost the five wires of the     |
|     |                                              |          | (flow/eco_trim.tcl). The swaps are applied | swapped cells' nets (routing, lvs, |
|     |                                              |          | in a plain session that checks every wire  | parasitics failed). With 22b160c   |
|     |                                              |          | (flow/eco_swap.tcl, 22b160c).              | on run 12's routed database and    |
|     |                                              |          |                                            | the final stage run again:         |
|     |                                              |          |                                            | routing, parasitics, slack, LVS    |
|     |                                              |          |                                            | and DRC passed. Run 13 (make       |
|     |                                              |          |                                            | signoff on a clean clone of        |
|     |                                              |          |                                            | a2aff9b, release 1.0): the same 2  |
|     |                                              |          |                                            | swaps applied with every wire      |
|     |                                              |          |                                            | kept; SIGNOFF PASS with setup +5.7 |
|     |                                              |          |                                            | ps at SS and hold +8.7 ps at FF,   |
|     |                                              |          |                                            | routing 6 of 6, LVS 7 of 7.        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 28  | A rebuild of release 1.0: sf_ready reached   | Serious  | A release flag registers ready and         | make sim 13 of 13, sign-off bench  |
|     | u_output.g_link[1].used[1] over 329 um with  |          | head_valid, and the entry count takes it a | 16 of 16 (774 cycles a CTU,        |
|     | 12.7 ps of setup at SS, and its bus-plan     |          | cycle later, so the ready inputs reach     | latency 258), mutants 30 of 30 and |
|     | segment fell from 85 to 13 ps. The entry     |          | only the valid flags, the release flag and | 19 of 20, coverage 99.8% and       |
|     | count feeds the pass start in the west, so   |          | the load enable, and the credit leaves     | 99.3%. Run 14: sf_ready +225.5 ps  |
|     | one input path had to meet both its budget   |          | from a register (fbe8500).                 | of setup to its release flag (run  |
|     | and its hold at a minimum input delay of 0.  |          |                                            | 13: +105.9 ps to used[1]),         |
|     |                                              |          |                                            | bus-plan segments 223 ps           |
|     |                                              |          |                                            | (sf_ready) and 108 ps (ec_ready).  |
|     |                                              |          |                                            | Open: the release flags were       |
|     |                                              |          |                                            | placed about 240 um from the       |
|     |                                              |          |                                            | ports.                             |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 29  | The timing model was optimistic under the    | Serious  | scripts/liberty_model.py writes every arc  | On run 13's results and in run 14: |
|     | sign-off derates by about 10% of the         |          | at a port's own clock from flat timing     | within 0.00 ps on every port check |
|     | capturing clock insertion: 33.79 ps at SS in |          | with the derates, with a late and an early | at SS, TT and FF; the raw model    |
|     | run 13 against 35 ps, 38.9 ps in run 9 and   |          | clock to output and slew tables to 120 ps. | and the model with driving cells   |
|     | 38.82 ps in the rebuild, which failed. Its   |          | The integration notes (section 5.3) derive | fail. Open: with a BUFx2 at every  |
|     | output hold arcs were 28.93 ps optimistic at |          | the 5 ps limits and tell the chip not to   | input 7.5 ps optimistic at SS in   |
|     | SS, as only the late clock to output was     |          | derate the block again (341a8d6).          | run 14 (signoff/pending).          |
|     | written.                                     |          |                                            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 30  | The ECO's full reroute removed every         | Serious  | Every wire that the route keeps is written | Lab on run 13's database: touched  |
|     | non-special wire, the clock nets' included,  |          | as FIXED, which the router neither rips up | route 0 markers, 0 of 100,319 held |
|     | so clock arrivals and the port skew were     |          | nor rewrites, and as ROUTED after it; a    | wires changed; fallback 0 markers, |
|     | rolled again after the tree was judged. The  |          | held wire that changed fails the stage.    | 0 of 2,746 clock wires changed.    |
|     | touched-net route stopped with DRT-1231 on   |          | The touched nets are routed with every     | Run 14: touched route 0 markers, 0 |
|     | untouched pins (run 8, twice on run 10's     |          | other wire held, and the fallback reroutes | of 101,364 held wires changed, 27  |
|     | database).                                   |          | the signal wires with the clock wires held | min, port skew 40.97 ps (run 13:   |
|     |                                              |          | (flow/clock_wires.tcl, flow/eco_route.tcl, | 46.95 ps). make eco-hold-test      |
|     |                                              |          | 0645990).                                  | names a removed and a shortened    |
|     |                                              |          |                                            | held wire.                         |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 31  | The ECO's touched-net route had never        | Serious  | ECO 1 routes only its touched nets, in a   | Run 15: 329 nets routed (168 held  |
|     | completed on some databases (DRT-1231 in run |          | session read from DEF in which every held  | nets over new cells), 0 markers, 0 |
|     | 8 and on run 10's), its fallback rerouted    |          | wire is a special wire, and splices the    | of 102,416 held wires changed,     |
|     | the clock nets, and the held route of run 14 |          | wiring into the edited database; a held    | 22.4 min, 24.3 GB; on run 14's own |
|     | peaked at 44.8 GB of 47 GB.                  |          | wire that changed fails the stage. Held    | ECO edit 28.2 GB. The first route  |
|     |                                              |          | signal nets whose wires cross a new cell   | stopped at 16 shorts before the    |
|     |                                              |          | are rerouted, and new cells stay off held  | fix.                               |
|     |                                              |          | clock wires (8580413, 580e08b). No         |                                    |
|     |                                              |          | fallback reroutes a clock wire.            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 32  | New flops on a port-chain leaf delay every   | Serious  | New flops go only on leaves that drive no  | Run 15: 7 leaves, none with a port |
|     | sink of the leaf by some picoseconds,        |          | port-chain buffer or port register, two to | tap; port skew 40.96 ps before     |
|     | against a worst port register of 46.95 ps    |          | a leaf, and the edit measures the port     | routing (run 14: 40.97 ps);        |
|     | (limit 47.05 ps).                            |          | skew against the sign-off mean before      | sign-off clocks check passed on    |
|     |                                              |          | routing.                                   | the ECO database; only those 7     |
|     |                                              |          |                                            | clock wires differ from 1.0.1.     |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 33  | Stitching the new flops into the nearest     | Serious  | Each new flop joins the nearest clk chain  | Run 15, ECO database: chains 96    |
|     | chain puts eight u_input flops on one chain, |          | 1 to 7, two at most per chain, never chain | and 2,487 to 2,488, floorplan      |
|     | past the floorplan check's spread of two,    |          | 0, and shift hold is repaired on the new   | check passed, scan shift through   |
|     | and may put a hand_desc flop on chain 0.     |          | paths.                                     | all eight chains with 0            |
|     |                                              |          |                                            | mismatches, sign-off slack passed  |
|     |                                              |          |                                            | in shift mode.                     |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 34  | The stage list missed the header queue and   | Minor    | The cut bits are captured with the header  | Bench run framing, case columns,   |
|     | placed bank_desc wrongly; a capture at pop   |          | into companion registers at the exact      | fails at the two CTUs that pass    |
|     | would take a sample bit of a later beat.     |          | stages, 14 flops (queue 4, bank 4, window  | through the second queue entry     |
|     |                                              |          | 2, component 2, handoff 2), so every 1.0.1 | when that entry is inverted. Run   |
|     |                                              |          | register keeps its name (47ca1fe).         | 15: equivalence of the ECO netlist |
|     |                                              |          |                                            | with the resynthesized RTL passed. |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 35  | In tile scan order the first CTU of a tile   | Minor    | Stated in the sao_engine Interface         | Datasheet text only.               |
|     | column has left_avail 0, so its column 0     |          | Specification, section 4.4. Quality only,  |                                    |
|     | stays out of edge classes 0, 2 and 3 while   |          | as in release 1.0.1; not changed by ECO 1. |                                    |
|     | the filter uses that column.                 |          |                                            |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 36  | The test plan needed a new bench run beyond  | Minor    | The cut cases run in bench run framing     | Sign-off faults 4 of 4 in a trial  |
|     | the twelve that the sign-off accepts, and    |          | (case columns), and four fault patches     | on the patched copy; in run 15 the |
|     | relied on the random mutant draw.            |          | invert and drop each cut bit with fails =  | two dropping faults failed for the |
|     |                                              |          | bench. Each fault names the columns case   | missing case file; with needs 4 of |
|     |                                              |          | under needs, since the check's copies of a | 4 alone. The bench on 1.0.1's      |
|     |                                              |          | large build leave it out.                  | RTL fails at the 8 CTUs that the   |
|     |                                              |          |                                            | cuts change.                       |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 37  | The frozen table left the placement claim    | Minor    | signoff/sao_engine_eco1.toml keeps         | Run 15: frozen failed only on the  |
|     | unchecked.                                   |          | placement and clock_tree, with the 6 gates | listed fillers (names that match   |
|     |                                              |          | left dead and the 14 new flops as          | no change); the configuration was  |
|     |                                              |          | exceptions. The check does not count       | corrected after the run and has    |
|     |                                              |          | fillers, so the 147 fillers taken out      | not run again.                     |
|     |                                              |          | under new cells cannot be listed.          |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 38  | Two new flops joined their clk chains 160    | Serious  | New loads of a released net, anchor and    | Run 16 on run 14's database: 13    |
|     | and 240 um from the register before them,    |          | scan inputs alike, more than 15 um from    | branch buffers, 0 pins over in     |
|     | and every released net is don't-touch for    |          | its driver's pin take a BUFx2 beside that  | either view (worst touched net     |
|     | the edit's resizer: the QN nets of           |          | pin, and the new net behind it is repaired | 262.4 ps); without them the edit's |
|     | u_search.result[505] and                     |          | with a 20% slew margin. The edit checks    | check fails with 8 pins (652.3     |
|     | u_search.rate_index_restart reached 347 and  |          | the Liberty slew and load limits in both   | ps). Run 17 sign-off: 0 pins over, |
|     | 453 ps of slew at SS against 320 ps (run 15  |          | views (8cda827).                           | worst 314.1 ps at SS on a new      |
|     | sign-off, 8 pins).                           |          |                                            | flop's scan input.                 |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 39  | The edit's estimated view gave every touched | Serious  | Each view reads one SPEF a corner, the     | Run 16: the edit without branch    |
|     | net its pin loads alone, since reading a     |          | start's extraction without the estimated   | buffers now names the 8 pins that  |
|     | SPEF drops every estimate the session holds: |          | nets and those nets' sections from         | sign-off named in run 15; the edit |
|     | a new branch of 240 um read 40.7 ps of slew  |          | estimate_parasitics -spef_file, in the     | with them needs 1 delay cell.      |
|     | there (737.4 ps estimated, 453 ps at         |          | extraction's units; clock nets keep their  |                                    |
|     | sign-off), and new-path hold was judged      |          | extracted sections (scripts/eco1_spef.py,  |                                    |
|     | without wires (14 delay cells in run 15).    |          | 8cda827).                                  |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 40  | Hold at FF ended at +4.9 ps in release 1.1   | Minor    | A released endpoint under the 5 ps hold    | Run 18: one HB4xp67 at that        |
|     | (run 17), under the +5 ps margin that 1.1    |          | target at FF takes a delay cell in front   | endpoint. Sign-off there: hold     |
|     | must keep. The path, from                    |          | of its pin where setup at SS keeps 110 ps, | 40.5 ps at FF, setup 236.4 ps at   |
|     | u_stats.hand_count[286] to step_operand[1]   |          | and is repaired to the 10 ps margin with   | SS; design hold at FF +6.8 ps      |
|     | of u_search.g_eval[6].u_evaluator, is one of |          | the new paths; one that cannot is listed,  | (smp_data[149] to                  |
|     | 1.0.1's, and the edit repaired hold on new   |          | and only then does the design-wide gate    | u_input.port_data[149]).           |
|     | paths only.                                  |          | accept the start's figure (04d3f6a).       |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 41  | A grid of spare groups south of the macro    | Serious  | Two groups in each pin channel at one and  | Spare check on run 19 placement,   |
|     | row left the station registers of the pin    |          | two thirds of its height, three east of    | tree, global route and routed      |
|     | channels and the up-parameter unit far from  |          | the row, one under the up-parameter macros | databases: every one of 17,511     |
|     | any spare: a register at y = 188 um was at   |          | and one in each unit that changes most     | registers within 30 um of a group, |
|     | least 84 um from a group, against about 30   |          | often: 54 groups, 1,026 cells (b907c86).   | worst 25.32 um. Not yet run on a   |
|     | um.                                          |          |                                            | final database.                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 42  | A spare flip-flop on an ungated leaf cannot  | Serious  | One flip-flop of each group on the largest | Open. Run 21 final database: 14 of |
|     | replace a gated register at FF: an ungated   |          | gated branch within 30 um, two HB4xp67     | 108 spare flip-flops fail the      |
|     | spare launching 22.6 ps ahead of a column-1  |          | delay cells in each group, and the spare   | arrival item (12 with no register  |
|     | capture misses the +5 ps hold target by      |          | check compares each spare flip-flop's FF   | of their branch within 30 um or on |
|     | about 7 ps.                                  |          | arrival with the registers of its branch   | their leaf, and spare_00's two,    |
|     |                                              |          | in reach. The repair on the routed         | whose registers in reach are on    |
|     |                                              |          | database moves a spare flip-flop that      | port chains; run 20: 21). The 7    |
|     |                                              |          | misses its bar onto a fitting clock leaf   | that the repair moved pass. A      |
|     |                                              |          | of its branch (flow/eco_spares.tcl).       | gated flip-flop moved to the       |
|     |                                              |          |                                            | ungated leaf fails it (bad-input   |
|     |                                              |          |                                            | test, 15 of 16 cases pass, the     |
|     |                                              |          |                                            | miss being the good database).     |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 43  | Retiring the ECO 1 stage removed the checks  | Serious  | Release 1.1's LEF abstract committed as    | Sign-off faults 4 of 4 on the main |
|     | behind the drop-in claim: no 1.1 abstract    |          | the reference and held equal by            | configuration (lock, design,       |
|     | for the LEF comparison, chains that grow     |          | [[rebuilt]] (e375f98); the chain table of  | bench, faults run). The rebuilt    |
|     | without a statement, and cut-bit faults that |          | 1.2 in the integration notes; the four     | check has not run on a 1.2 build.  |
|     | patch build/eco1 paths.                      |          | faults rewritten against rtl/ (e6bc586).   |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 44  | SDFHx1 has only QN, so a spare flip-flop     | Minor    | A change takes the complement through a    | Stated in the specification        |
|     | cannot give a true output.                   |          | spare INV, or stores the complement        | (section 7.7) and the integration  |
|     |                                              |          | through an AOI22 or OAI22 of the group.    | notes; no change has used a spare  |
|     |                                              |          |                                            | yet.                               |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 45  | An equal number of spare flip-flops per      | Minor    | Spares are created before the stitch with  | Run 19 stitch: chain 0 98 flops,   |
|     | chain cannot hold (108 over seven clk        |          | SI free and QN on a net, and the stitch    | chains 1 to 7 2,503 each. The      |
|     | chains), and a quota would force long scan   |          | balances the chains by count as before.    | spare check finds every spare      |
|     | hops.                                        |          |                                            | flip-flop in a chain, the fab_clk  |
|     |                                              |          |                                            | ones in chain 0.                   |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 46  | With both corners loaded one reference       | Minor    | Hold at FF and setup at SS read one corner | Run 18 database: one corner 6.73   |
|     | register serves both for the port budgets,   |          | a session with the sign-off's constraints, | ps at smp_data[149], both corners  |
|     | so port paths read about 3 ps better than    |          | shift endpoints with scan_en free          | 10.07. Run 19: 8.4 ps apart both   |
|     | the sign-off (9.75 against 6.8 ps at         |          | (2af4bc8); port paths left out of the      | ways; the fix cut the repair from  |
|     | smp_data[149] in 1.1's edit).                |          | flow's both-corner hold repair (de68c95).  | 487 to 375 delay cells. Gate test  |
|     |                                              |          |                                            | 14 of 14.                          |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 47  | A build from the sources does not hold the   | Serious  | The edit's rule moves into the repair on   | Run 18 database: the endpoint      |
|     | +5 ps hold margin at FF: runs 17 and 18 end  |          | the routed database: a delay cell where    | planned for a cell, and the        |
|     | at +4.87 ps, and 1.1 met it only through its |          | setup at SS keeps 110 ps, and the stage    | repair's own buffer reached it     |
|     | ECO edit's delay cell.                       |          | fails when an endpoint stays under the     | (16.2 ps estimated). Run 19: 81    |
|     |                                              |          | target (2af4bc8).                          | endpoints planned; sign-off hold   |
|     |                                              |          |                                            | at FF not yet measured.            |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 48  | With fab_rst_n low the slave kept hreadyout  | Serious  | The hreadyout and hresp registers take     | Bench run fab_reset: 42 accesses   |
|     | at 0 for up to two edges from the access     |          | fab_rst_n as their synchronous reset and   | cut at their address edge by       |
|     | that the reset cut, and a refused access     |          | show 1 and 0 from the first edge that      | resets sampled low at 2, 3, 4 and  |
|     | began its ERROR response during the reset.   |          | samples it low (8919cb5). The access logic | 6 edges, judged at every edge. It  |
|     | After a minimum reset its second cycle met   |          | keeps the synchronizer, which shows the    | passes on the RTL and fails on the |
|     | the master's first cycle (AMBA 3 AHB-Lite,   |          | reset by the first edge after the release. | slave before the fix (hreadyout 0  |
|     | section 7.1.2).                              |          |                                            | at E2, ERROR at E3).               |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 49  | The repair on the routed database held every | Serious  | Every wire that crosses a new, moved or    | make eco-crossing-test: a delay    |
|     | wire of an untouched net as FIXED, also one  |          | resized cell on M1 to M3 is released with  | cell under held M2 and M3 wires;   |
|     | over a new cell's pin: in run 22 the route   |          | its guides and routed again, in both       | fails on the stage before the fix  |
|     | joined hold18555's A pin to an M2 and an M3  |          | rounds (cd263ab). Clock nets are released  | (both wires held) and passes after |
|     | wire of two other nets with 0 markers, and   |          | too.                                       | it. Run 23: 642 crossing nets      |
|     | LVS found the short.                         |          |                                            | released in round 1; 0 shorts in   |
|     |                                              |          |                                            | routing and LVS.                   |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 50  | A core reset that met a header-only CTU's    | Minor    | Bench run core_reset drives rst_n low in   | Bench core_reset: 29 trials pass   |
|     | decision in flight was never simulated. With |          | each cycle from a header-only CTU's end to | on the RTL. On the fault, trial 6  |
|     | drop_valid kept through the reset (one line  |          | the presentation of its decision, one      | presents a beat on both links with |
|     | of sao_merge.sv), a beat that no CTU asked   |          | trial a cycle from a fresh engine, and     | the RTL's assertions cut out; with |
|     | for was presented after the reset, and every |          | fails on any beat after the reset. The     | them, the output queue's assertion |
|     | bench run passed.                            |          | sign-off configuration holds the fault     | stops the run.                     |
|     |                                              |          | drop_valid_reset.                          |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| 51  | The Interface Specification and section 5.4  | Minor    | Both documents give group 191, cycle 576   | Bench stall_recovery on the RTL:   |
|     | put the hold on the completing beat at pass  |          | and the 336-cycle bound that follows. The  | 11 completing beats held, latency  |
|     | cycle 176; the RTL holds it to word group    |          | bench holds every CTU completed by its     | 336 of 336. On the fault: CTUs 15  |
|     | 191, cycle 576. No bench run reached the     |          | 768th sample beat to max(t_end + 336,      | to 25 of case hold at 339 to 379   |
|     | hold, and with the group 32 groups early     |          | t_prev + 1), and case hold in run          | cycles, none held.                 |
|     | (one line of sao_window.sv) every run        |          | stall_recovery reaches the hold and fails  |                                    |
|     | passed.                                      |          | if no completing beat waits. The sign-off  |                                    |
|     |                                              |          | configuration holds the fault              |                                    |
|     |                                              |          | early_hold_group.                          |                                    |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
