Design review
=============

The plan was reviewed before any design work against the requirements alone, by working concrete cases through it.
Each row below is a fault shown with its failing case, the fix now in the specification, and the test or run that
covers it. Rows 1 to 10 come from the first review of the plan and rows 11 to 14 from a second one. Row 15 records
the change of feed model after the first full-size start, and rows 16 to 20 come from the review of the plan revised
after it. Rows 21 and 22 are faults found later, by trials on the reduced block and by a review case on the test
fixture, and row 23 by a comparison of the updated model with a snapshot of the written copy. Rows 24 to 28 come
from the review of the plan for the second release (its findings 16 to 20), and row 29 is a failure of ``make full``
in a clean checkout. Unit tests named
without a folder are under ``tests/unit/``, and their cases under ``tests/cases/``. "Open" names a test or run that
does not cover the row yet, most often the full-size run of the release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slack budgets kept per net add up along a path. A 12-stage path at WNS + 10 ps with a 2 ps guard gives every
       net 8 ps, so straps beside every stage can take it 86 ps below the start's WNS. Where the start's WNS is
       negative, passing endpoints may fall to it and TNS grows.
     - high
     - Budgets on endpoints, charged through fan-out cones. No budget for an endpoint with negative start slack, and
       no passing endpoint may fall below zero. Batches timed incrementally with the estimated capacitance, and
       back-out ships the last set that passed.
     - ``test_guard_budgets.py::test_endpoint_budget_rejects_flanked_path``,
       ``test_guard_budgets.py::test_negative_start_slack_leaves_no_budget``, the path-soundness checks of
       ``tests/timing/test_guard_relief.py`` and ``tests/timing/test_guard_rebase.py``; full-size timing comparison
       in every scene
   * - 2
     - With the VDD lattice anchored at the die origin, one column of pads sits at x = 0 where no M6 strap runs. It
       feeds nothing, the left edge becomes an artificial hot spot, and a small die gets no VDD feed, so the matrix
       is singular.
     - high
     - VDD bumps at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um. Each pad feeds every same-net strap
       that crosses it. A net with no feed is an input error, and the reduced die gives each supply at least two
       bumps.
     - ``test_feed_points.py::test_pad_at_die_edge``, ``test_feed_points.py::test_net_without_feed_is_an_error``,
       ``test_feed_points.py::test_die_without_ground_bump_is_an_error``; picture of the start's feed points
   * - 3
     - After a netlist drop, a new clock leaf routes on M5 one track from a replayed VDD strap. The spacing is legal,
       so a replay that checks geometry only writes it, breaking the protected-neighbour rule and fast-corner hold,
       and the following run takes it as part of the start and never backs it out.
     - high
     - Every replayed row passes the legality, protection, reserve and timing filters on the new database. Augment
       takes replayed rows as chosen candidates on the unedited new start.
     - ``test_replay_filters.py::test_row_beside_new_clock_wire_is_skipped``, the cases of
       ``tests/candidates/test_replay.py``, and ``tests/replay/test_gcd_replay.py``, where a list made on one
       placement of the gcd fixture is replayed on another and the rows that fit are backed out like the tool's own;
       open: netlist-drop run of the second release
   * - 4
     - Hot spot A (6.1%) cannot move, held by rail resistance or protected tracks, while hot spot B (5.6%) has free
       M5 tracks. The worst drop stops improving after one batch, selection ends, and B stays above 5% without being
       unfixable.
     - high
     - Hot spots saturate one by one and leave the objective, which counts the total excess above 5% as well as the
       worst drop. Selection ends only when every hot spot is below the threshold, saturated or out of candidates.
     - ``test_selection_limits.py::test_stop_rule_fixes_second_hot_spot``
   * - 5
     - Every fakeram7 view carries 1.345 pJ on each clock edge and 128.9 uW of leakage, which the sign-off analysis
       loads onto the macro, about 4 mA an SRAM at 1 GHz through straps that nearby cells also use. A model with no
       macro current misses the 2% bar beside every SRAM.
     - high
     - Macros are loaded with their Liberty power at the workload's activity, spread over their supply pins as the
       sign-off analysis spreads it. Drop is still judged over standard cells only. The placeholder figures stay on
       the list of known limits.
     - ``test_hand_network.py::test_macro_current_raises_nearby_cells``; instance currents against the sign-off
       power report; full-size 2% model comparison near the SRAMs
   * - 6
     - A strap that ends 40 nm short of a signal wire ending on the 24 nm grid ends 8 nm off that grid (M5.AUX.1). An
       M4 landing pad sized by the LEF's enclosure alone has 0.0011 um², under the layer's 0.002 um². The router's
       checker reads only the LEF and sees neither.
     - high
     - Line ends on the deck's grids, pads at minimum area and counted in occupancy, and the deck's rules checked on
       the changed region before the output is written. The deck's grid section is off as installed, so the tool
       checks those rules itself.
     - ``test_deck_rules.py::test_strap_end_off_grid_is_rejected``, ``test_deck_rules.py::test_stack_pad_min_area``;
       signoff drc on every full-size result
   * - 7
     - Clocks route on M4 to M7, so a rule that barred metal over or under a clock wire left about 9% of 5.4 um
       straps and almost no 20 um strap legal. Only stacks remained, which fix the rails, a small share of the drop.
     - high
     - Protection bars new metal on the same layer within one track. Crossings are allowed, since each adds about
       0.01 fF, and the total that each protected net gains is capped and reported.
     - ``test_replay_filters.py::test_protection_bars_adjacent_track_allows_crossing``,
       ``test_guard_budgets.py::test_crossings_on_a_protected_net_are_capped``; count of candidates barred by
       protection in the run record; fast-corner hold comparison in both modes
   * - 8
     - The drop map repeats every 50 um under the bump lattice. With an even load, 81% of the die lies within 80% of
       the worst drop, so a region grown from those cells covered all the logic and the baseline filled every free
       track.
     - medium
     - The baseline's region is the square of two bump pitches (100 um) centred on the worst cell, clipped to the
       core. Its worst drop is reported over the whole block and inside the region, and the tool must beat it over
       the whole block.
     - baseline run record (runs/lattice/packet_buffer_baseline); saturation solve under the tool's own rules on
       the frozen start, recorded before tuning (runs/lattice/packet_buffer_ceiling)
   * - 9
     - The reduced flow, workload, tool and sign-off checks come to 13 to 21 minutes in CI, and each planted bug that
       needs another flow run adds 3 to 8 minutes.
     - medium
     - A reduced block of a few thousand cells and two SRAMs. Tool bugs are caught by unit tests on small cases, and
       the constraint bug by ``signoff run --early`` on the SDC.
     - CI wall time in the README
   * - 10
     - An 8-entry FIFO from the port domain holds 6 written and 2 read. A core reset alone clears the read pointer,
       so the core sees 6 entries and delivers entry 0 again. A port reset alone makes the FIFO look 14 entries
       full.
     - high
     - A domain's reset also resets the far side of every FIFO that it touches, through a synchronizer in that
       domain, on the far clock's edge on which the logic behind that side is aborted. Both sides hold ready low
       until both pointers are clear, and words in flight are dropped, in the RTL and in the reference model.
     - smoke testbench runs that reset each domain alone in mid-traffic and access the port in the first cycle
       after the release, and the reset-domain crossing check of the RTL (``make reset-crossings``)
   * - 11
     - A new M5 strap crosses the capture clock net of the worst hold path. Crossings were allowed and not charged, so
       0.01 fF on a 5 kohm driver (0.05 ps) makes hold WNS worse. Back-out removed only shapes beside the failing
       path, so every round failed, the last set that passed was the empty set, and no metal shipped. Crossings over
       data nets of the worst setup path do the same.
     - high
     - Crossings are charged in the timing guard with their sign for data, launch clock and capture clock nets.
       Back-out removes shapes by their estimated effect on the failing paths, crossings included, and a non-empty
       clean-up set is timed before the empty set is shipped.
     - ``test_guard_budgets.py::test_capture_clock_crossing_is_charged_to_hold``,
       ``test_guard_budgets.py::test_data_crossing_is_charged_to_setup``,
       ``test_guard_budgets.py::test_backout_removes_the_capture_clock_crossing``; full-size timing comparison in
       every scene
   * - 12
     - Node a (1 ohm to its feed, 15 mA) feeds saturated cell m, 22 mV below it at 37 mV. Node c (2 ohm, 18 mA) is at
       36 mV. A 1 ohm strap from a to c brings c to 25.5 mV but draws current through a, which rises to 20.25 mV, and
       m to 42.25 mV. Saturated m is no longer counted, so the block's worst drop rises unnoticed.
     - high
     - Saturated hot spots stay in the model as limits. After each batch is solved exactly, a candidate that raises
       the block's worst combined drop, lifts a cell across the 5% limit, or raises a cell of a saturated hot spot is
       rejected. The first rule also rejected any rise of a cell above 5%, which barred nearly every strap on a block
       whose cells are almost all above 5%; the objective's excess term weighs those rises instead.
     - ``test_selection_limits.py::test_saturated_cell_limit_rejects_strap``
   * - 13
     - With a 35 mV limit, node a (1 ohm, 15 mA) feeds cell m 22 mV below it at 37 mV, and node c (2 ohm, 15 mA) is
       at 30 mV. A 4 ohm feed to a alone brings m to 34 mV. Adding that and a 1 ohm strap from a to c puts m at
       37.8 mV, so a saturation solve that adds every candidate lists a fixable cell as unfixable.
     - high
     - A cell is listed unfixable only with a lower bound that no subset of candidates can beat (anchors held at the
       supply, or every subset of a small set). Otherwise the best subset found is reported and the cell is not
       claimed unfixable.
     - ``test_selection_limits.py::test_fixable_cell_is_not_claimed_unfixable``,
       ``test_selection_limits.py::test_far_candidate_keeps_cell_fixable``
   * - 14
     - Two words of a four-word packet are in packet memory when the port domain alone is reset. The core still
       waits for the end of that packet, so the next packet's words are added to it or its pages are never freed. A
       core reset after two words have left an egress port leaves the receiver with a packet that never ends. The
       RTL and the reference model could agree on a merged packet.
     - high
     - After a port-domain reset the core discards the unfinished ingress packet and frees its pages. After a
       core-domain reset each egress port that had started a packet ends it with one word marked ``eop`` and
       ``err``.
     - smoke testbench runs with a reset of each domain in mid-packet
   * - 15
     - Each net was fed from a 50 um bump lattice with 16 um pads on M6. On the 118 um die of the packet buffer that
       gave four pads a net, each reaching three M6 straps of its net. The start read 211 mV combined (30.2% of
       VDD), worst at a corner 47 um from the nearest VSS pad, with every standard cell above 5%. Most of it was
       lateral spreading through M5 and M6 from four points a net, which is the top level's share of the budget,
       so straps inside the block could not meet the 5% bar.
     - high
     - The block is fed over its own supply pins. Every node of the pin shapes on their highest layer (M6 on the
       stock grid) is held at the supply or at zero, as the sign-off analysis holds them when it is given no feed
       points. An explicit feed list stays as a configuration option and goes unchanged to signoff as its sources.
       A net with neither pins nor feed points is an input error.
     - lattice-fed start record (runs/lattice/packet_buffer_start);
       ``tests/feeds/test_pin_feeds.py::test_net_without_pins_is_an_error_naming_the_net``,
       ``tests/feeds/test_pin_feeds_gcd.py::test_command_refuses_a_net_without_pins_and_writes_nothing``,
       ``tests/feeds/test_pin_feeds_gcd.py::test_pin_fed_model_holds_the_nodes_psm_holds_and_agrees_with_it``;
       the start's whole signoff run (runs/second_start/packet_buffer_start and the release run, runs/second_start/packet_buffer_release)
   * - 16
     - A clock buffer of 43 uA sits midway between two stock stacks 5.4 um apart on its VDD rail (M1 and M2
       together 27.9 ohm/um, a stack of the kit's cut counts 20.2 ohm), so it reaches them through 47.8 ohm and
       drops 2.05 mV of its own. An M4 strap over the rail joins only the two stacks' M4 pads, which are at one
       voltage by symmetry, so its gradient and exact score are zero. A stack from the rail to M4 is offered only
       once such a strap is taken, so the hot spot saturates, though the strap with a V2-V3 stack at its middle
       gives 24.6 ohm, a 48.6% cut (with one-cut stacks of 46.2 ohm, 60.8 ohm falls to 35.0 ohm, 42.5%).
     - high
     - A strap's joins include its own stacks down to every same-net rail that it overlaps or crosses where the
       landing room is legal, and the strap with its stacks is scored as one low-rank update. Each strap comes with
       all its stacks and with the nearest only, and only the first is ranked. After each batch, candidates are
       made again against the chosen metal, and a set keeps a candidate only with the metal that it lands on.
     - ``tests/model/test_review_compound.py``: ``test_start_drop_of_the_buffer_is_its_own_path``,
       ``test_strap_on_the_stock_pads_alone_scores_zero``,
       ``test_strap_with_its_stack_at_the_middle_cuts_the_buffer_drop``,
       ``test_kit_stacks_give_about_half_the_drop_back``, ``test_selection_takes_the_compound_strap``,
       ``test_without_compound_joins_the_hot_spot_saturates``, ``test_second_batch_lands_on_the_first_batch_strap``,
       ``test_landing_strap_scores_on_the_grown_model``; ``tests/model/test_compound.py``, with
       ``test_near_variant_is_better_for_the_worst_cell_alone``,
       ``test_selection_takes_the_variant_of_largest_overall_gain``,
       ``test_a_refused_variant_falls_back_on_its_sibling`` and
       ``test_a_strap_without_the_metal_it_lands_on_is_dropped``;
       ``tests/candidates/test_review_regeneration.py``: ``test_first_batch_strap_is_new_metal``,
       ``test_m4_strap_of_the_second_batch_lands_on_the_first_at_their_crossing``,
       ``test_every_candidate_made_again_names_the_metal_it_lands_on``,
       ``test_closure_drops_the_landing_strap_without_the_first``; the release run took 40 groups, 37 of them compound
       (runs/second_start/packet_buffer_release)
   * - 17
     - The fast-corner hold-worst endpoint sits at +1.000 ps after repair. New straps at a clock-buffer hot spot
       cross its capture clock branch three times, about 5 fs each behind a 500 ohm driver, and its launch branch
       not at all. Hold WNS becomes 0.985 ps, which signoff prints as worse, while a guard that charges crossings
       only as setup delay sees nothing.
     - high
     - Hold has its own endpoint budgets, slack less max(hold WNS, 0) less the guard in every scene. Delay on a
       clock net costs setup at the endpoints that it launches and hold at the endpoints that it captures.
     - ``tests/timing/test_review_hold.py``: ``test_hold_worst_endpoint_has_hold_budgets_of_its_own``,
       ``test_capture_branch_crossing_is_charged_to_hold_and_refused``,
       ``test_three_capture_crossings_are_refused_one_by_one_and_together``,
       ``test_launch_branch_and_data_crossings_are_charged_to_setup_only``,
       ``test_clock_net_charges_setup_where_it_launches_and_hold_where_it_captures``,
       ``test_each_direction_is_held_to_its_own_budget``; the release run's whole signoff run, every scene's hold WNS
       and TNS held at 1 fs (runs/second_start/packet_buffer_release)
   * - 18
     - Net N gains 0.3 fF from an M4 strap above its M2 segment and a V3 pad one track away. OpenRCX lumps
       coupling to supply metal into N's ground capacitance, so the extraction gives only N +0.3 fF and cannot
       split it between the two groups. Back-out falls back on the estimate, which missed 0.2 ps in the first
       full-size run, and can remove the wrong shape.
     - medium
     - A scratch copy in which each added group is a signal net of its own is extracted beside the edited copy, and
       gives each group's coupling to each neighbour. Failing paths are traced through the nets whose extracted
       figures moved, and the groups with the largest extracted charge on them are removed first. The measured gain
       replaces the estimate in the guard before the refill.
     - ``tests/odb/test_group_extraction.py``: ``test_each_group_is_charged_its_own_change_of_a_shared_net``,
       ``test_a_scratch_copy_needs_the_edited_database``; ``tests/odb/test_review_group_extraction.py``:
       ``test_ordinary_extraction_lumps_the_groups_and_the_scratch_copy_names_them``,
       ``test_the_measured_gain_is_shared_by_each_group_coupling``,
       ``test_each_group_charge_matches_an_extraction_of_that_group_alone``;
       ``tests/timing/test_review_backout.py``:
       ``test_largest_extracted_charge_goes_first_and_the_guard_takes_the_measured_gain``,
       ``test_path_charges_and_cover_rank_by_measured_share``,
       ``test_rounds_are_capped_and_the_cleanup_set_ships_when_it_passes``,
       ``test_a_group_on_the_capture_branch_alone_is_charged_for_a_hold_fall``,
       ``test_a_group_on_the_capture_branch_alone_is_charged_for_a_setup_fall``;
       ``tests/timing/test_backout_alone.py`` (row 22); open: a full-size back-out, since round 1 of the release
       run passed and no back-out ran
   * - 19
     - Snapshot 1.5, timing context 2, candidates 1, selection 10, one round of extraction and timing 5 and the
       rule check 6 minutes come to 25.5, near the 25.2 measured (runs/lattice/packet_buffer_tool). The first
       full-size run failed its first round, so a second round is the ordinary case, and it takes the run to
       30.5 minutes before its refill. If round 1 fails and no later round passes, the empty set ships and the 20%
       bar is missed.
     - medium
     - Selection and refill are capped, and a later round starts only where one as long as the longest measured
       still ends before the finish. The rule check of round 1's set runs beside its timing, and groups added by
       the refill are checked alone. A fallback set, held to a quarter of every endpoint's budget by its summed
       estimated charge (row 27), is timed beside round 1, so that a non-empty set that passed exists at the
       deadline.
     - ``tests/unit/test_run_time.py``: ``test_selection_ends_in_time_for_a_round_and_the_finish``,
       ``test_no_round_starts_once_it_could_not_end_before_the_finish``,
       ``test_a_measured_round_replaces_the_configured_estimate``,
       ``test_no_round_when_round_1_would_end_past_the_limit``,
       ``test_refill_searches_until_its_cap_or_the_last_round_start``,
       ``test_refilled_groups_alone_are_checked_on_a_copy_with_the_whole_set``,
       ``test_the_check_of_round_1_runs_beside_the_timing``, ``test_stage_times_and_their_table`` and the tests of
       the time keys; ``tests/unit/test_review_run_time.py``: ``test_fallback_ships_when_no_round_passes``,
       ``test_a_later_round_that_passes_ships_before_the_fallback``, ``test_fallback_that_fails_is_not_shipped``,
       ``test_last_round_start_leaves_a_round_and_the_finish``,
       ``test_selection_cap_is_its_own_limit_or_the_last_round_start``, ``test_refill_cap``,
       ``test_no_round_starts_that_cannot_finish_before_the_finish``,
       ``test_a_round_as_long_as_the_first_that_cannot_finish_is_not_started``,
       ``test_no_verification_when_round_one_cannot_end_before_the_limit``,
       ``test_rule_check_runs_beside_timing_by_default``; ``tests/unit/test_review_fallback_set.py``:
       ``test_slow_corner_setup_under_a_tenth_of_the_period_is_critical``,
       ``test_hold_within_five_ps_of_the_scene_hold_wns_is_critical``,
       ``test_fast_corner_setup_alone_is_not_critical``,
       ``test_period_of_the_capturing_clock_sets_the_setup_share``; the release run, 809 s with each stage's time
       (runs/second_start/packet_buffer_release); open: a non-empty fallback set at full size (row 27)
   * - 20
     - A scene starts at WNS -20 ps. A budget of slack less WNS less a 2 ps guard gives an endpoint at +3 ps
       3 + 20 - 2 = 21 ps, and a 15 ps charge takes it to -12 ps. WNS holds, TNS grows by 12 ps and the bar fails.
     - medium
     - The budget is slack less max(WNS, 0) less the guard in each scene. The guard already formed it so (row 1),
       and only the plan's text was wrong.
     - ``tests/timing/test_review_budgets.py``: ``test_budgets_in_a_scene_that_starts_at_negative_wns``,
       ``test_charge_past_the_floor_of_zero_is_refused``, ``test_endpoint_failing_in_any_scene_takes_no_charge``,
       ``test_passing_endpoint_beside_a_failing_one_keeps_its_budget``,
       ``test_budget_in_a_scene_with_positive_wns_is_slack_less_wns_less_guard``,
       ``test_flanked_path_in_a_failing_scene_takes_nothing_and_its_neighbour_its_budget``
   * - 21
     - On the reduced block, with the guard's incremental check off and a negative guard band so that round 1 fails,
       round 1 lost 121 fs of fast-corner setup at a register fed from the input ``in_valid[0]``. The nets of the
       data path gained 0.01 fF, about 0.01 ps, while the port clock's tree gained 0.21 fF on one leaf and 0.075 fF
       at its root. The input delays are given against the port clock's register nearest its mean arrival, so a
       load anywhere on the tree moves the port budgets, which no fan-out cone of the guard shows. Two later rounds
       still fell by 0.8 fs, and only the fallback set shipped.
     - medium
     - Input and output delays given against a reference pin are read from the timer with the nets of that pin's
       clock tree. Delay on any net of the tree is charged to setup at the input ports' endpoints and to hold at
       the output ports, with no relief from the tree's own slack. While the tree carries any load, those endpoints
       keep in reserve the spread of the clock's register latencies about the reference pin. The fallback set is
       held by the same charges (row 27).
     - ``tests/timing/test_port_reference.py``: ``test_context_holds_the_reference_tree_and_its_ports``,
       ``test_clock_net_on_the_reference_path_charges_input_setup_and_output_hold``,
       ``test_clock_net_elsewhere_in_the_tree_charges_the_ports_as_well``,
       ``test_clock_net_of_another_clock_charges_no_port``,
       ``test_wns_input_endpoint_refuses_any_load_on_its_reference_tree``,
       ``test_load_on_a_loaded_tree_gets_no_relief_from_the_tree_slack``,
       ``test_move_of_the_reference_is_kept_in_reserve_while_its_tree_carries_load``,
       ``test_reserve_larger_than_the_budget_bars_the_tree``,
       ``test_earlier_move_is_kept_at_input_hold_and_output_setup``,
       ``test_measured_caps_keep_the_tree_loaded``; back-out trial record (runs/second_start/packet_buffer_backout_trial); the
       release run's timing comparison in every scene (runs/second_start/packet_buffer_release)
   * - 22
     - On the gcd fixture an M4 strap runs above a net's M2 run, with M3 wires of other nets between them, and an M3
       pad with its V3 lies one track from the net's M3 run. As supply metal the strap adds 0.090 fF to the net and
       the pad 0.042 fF. In the scratch copy, where each group is a signal net, OpenRCX takes the coupling of two
       wires on different layers from one side only and couples the strap to the net by 0.029 fF, so the split by
       coupling ranks the pad first and the back-out removes the wrong group. No OpenRCX setting changes this.
     - medium
     - The groups that the split charges most on each failing endpoint, down to a tenth of its largest share and at
       most two for each of ``jobs``, are each extracted in a copy of the start with that group alone added as
       supply metal. Each takes its own gain on every net in place of its coupling, and the other groups share the
       rest of the net's gain. A copy not done within 180 s keeps the split.
     - ``tests/odb/test_review_group_extraction.py::test_each_group_charge_matches_an_extraction_of_that_group_alone``;
       ``tests/timing/test_backout_alone.py``:
       ``test_a_group_extracted_alone_takes_its_own_gain_and_the_rest_is_split``,
       ``test_gains_alone_beyond_the_measured_gain_are_scaled_to_it``,
       ``test_gains_alone_short_of_the_measured_gain_share_it_when_no_other_group_is_coupled``,
       ``test_the_gains_alone_reverse_a_ranking_that_the_split_got_wrong``,
       ``test_each_failing_endpoint_gives_its_top_groups_in_turn``, ``test_the_limit_is_two_waves_of_the_jobs``,
       ``test_copies_not_done_in_time_keep_the_split``, ``test_the_round_charges_the_groups_by_their_gains_alone``,
       ``test_a_failed_extraction_alone_leaves_the_split``; trial record of the extraction alone
       (runs/second_start/packet_buffer_backout_alone); open: a full-size back-out, since round 1 of the release run passed
   * - 23
     - On the reduced block a group's V2 lands on the worst cell's own VDD rail. The sign-off analysis, and the
       snapshot that follows it, places the rail's nodes again around the new via, so the nodes of the rail's V1
       arrays move and a link that carried current beside the rail is lost. The update scores the group a gain,
       while in the written copy it raises its hot spot from 5.51 to 6.10 mV, and the run ships it. The updates also
       gave a bar cut one cut's resistance where the analysis counts the cuts of its cut class.
     - medium
     - The report's after figures come from a snapshot of the written copy, with the largest difference from the
       updates named. Bar cuts count by their cut class in the updates. After each batch the model is built again
       from the start's shapes as read and the chosen shapes, as the snapshot reader builds it, and the next batch
       is ranked on it. Where the rebuilt worst cell reads more than 1% above the updates, up to eight of the
       batch's candidates near it are each left out of a rebuild, and the best leave-out is rejected. Where the
       written copy's worst cell still reads more than 1% above the updates, up to ``written_check_groups`` groups
       near it are each left out of a written and snapshotted copy, those with a V2 on the cell's own rails first,
       and the best leave-out ships if one more verification round passes.
     - ``tests/model/test_remodel.py`` (a V2 and a V3 inside a rail and a strap edge, the split edge, the model
       that ranks the next batch, the leave-out), ``tests/odb/test_written_after.py``,
       ``tests/candidates/test_via_conductance.py``, ``test_written_check_order.py``, ``test_written_check_key.py``,
       ``tests/odb/test_written_check_spec.py``,
       ``tests/review2/test_batch_model_bar.py::test_the_model_that_ranks_each_batch_agrees_with_a_snapshot_of_the_shapes_chosen_so_far``
       (both nets, every batch); the reduced block, where selection now leaves that group out of its batch and the
       written worst is 5.84 mV (runs/second_start/packet_buffer_reduced_exact); open: a full-size tool run with the rebuild
   * - 24
     - Worst cell A is at 14.00 mV and B, 4 um away, at 13.95 mV, with a minimum gain of 0.14 mV. Batch 1 takes a
       strap on track t over A's rail and brings A to 12.5 mV, while B's only free run, track t + 1, waits a batch
       under the adjacent-track exclusion. The worst cell falls by 0.05 mV, so a stop after one batch below the
       minimum gain ends selection at a cut of 0.4%. After a netlist drop the replayed rows, chosen for the first
       start's hot spots, form batch 1 and barely move the new worst cell, so the tool never chooses a shape of its
       own.
     - high
     - Selection stops only after two batches in a row below the minimum gain, each gain taken over the cells that
       are unsaturated after the batch. Replayed rows form batch zero, which the stop test neither counts nor
       credits to batch 1.
     - ``tests/review2/test_stop_rule.py``: ``test_both_hot_cells_of_the_near_tie_are_treated``,
       ``test_a_hot_spot_given_up_in_the_batch_counts_as_no_gain``,
       ``test_batch_zero_gain_is_not_credited_to_batch_one``,
       ``test_replay_that_barely_moves_the_new_worst_cell_does_not_end_selection``;
       ``tests/model/test_redrawn_hotspots.py``: ``test_a_near_tie_barred_for_one_batch_is_treated_in_the_next``,
       ``test_replayed_rows_are_batch_zero_and_not_counted_by_the_stop_test``;
       ``tests/replay/test_gcd_replay.py::test_augment_goes_on_selecting_after_the_replayed_batch``; open: the
       netlist-drop run of the second release
   * - 25
     - W sits at 12% of VDD with no legal landing under any free run and saturates in batch 1. Cluster C at 7% has
       free M4 tracks. With the hot-spot line at 0.8 of the worst cell (67 mV), C is never a hot spot, both stops
       fire, and C ships at 7% without being shown unfixable and without a reason.
     - high
     - The line is 0.8 of the worst unsaturated cell and never above the drop limit, so every cell above 5% belongs
       to a hot spot. Saturated cells leave the stop test. The report gives every cell above the limit after the run
       its hot spot and reason, and lists it as unfixable only with a lower bound above the limit.
     - ``tests/review2/test_saturated_worst_cell.py``:
       ``test_a_cell_above_the_limit_is_a_hot_spot_below_a_line_set_by_the_worst_cell``,
       ``test_the_hot_spot_line_follows_the_worst_unsaturated_cell``,
       ``test_w_is_listed_unfixable_with_a_lower_bound_and_every_cell_above_the_limit_has_a_reason``,
       ``test_a_cell_lifted_above_the_limit_after_selection_gets_a_hot_spot_and_a_reason``;
       ``tests/model/test_redrawn_hotspots.py::test_a_saturated_worst_cell_leaves_a_fixable_cluster_above_the_limit_treated``;
       ``test_a_late_hot_spot_inside_a_window_already_made_in_is_treated_by_the_candidates_made_there``, which found
       that selection scored a candidate at the worst cell of the hot spot it was made for and so saturated a hot
       spot drawn later in that window (each hot spot now judges its candidates at its own worst cell); open: a
       full-size cell above 5%, since none is above it at the start of the packet buffer
   * - 26
     - Fast corner, hold WNS 2.0 ps, endpoint E at 4.0 ps with 1.5 ps of budget. Group B by E's capture clock costs
       it 2.5 ps after extraction, group A beside E's data net gives it 0.8 ps of hold margin, and the timed set
       passes at 2.3 ps. The deck then flags a shape of A, A is removed, and E ships at 1.5 ps, below the start's
       hold WNS, with the round's figures in the report.
     - high
     - A set from which the rule check or the connectivity test removed a group is timed again (round
       ``pruned``) and ships only if it passes. Where it fails or no round fits before the time limit, the last set
       timed exactly as it ships is written: the fallback where it passed and neither test touched it, else the
       empty set. The connectivity test removes a group with its dependants instead of stopping the run. The
       report's timing is always that of the shipped set and names the round that timed it.
     - ``test_review_shipped_timing.py``: ``test_the_case_holds_the_timed_set_and_fails_without_a``,
       ``test_a_set_pruned_after_its_round_passed_is_timed_again_and_not_shipped_untimed``,
       ``test_a_pruned_set_that_passes_ships_with_its_own_round``,
       ``test_a_group_cut_off_by_the_connectivity_test_is_timed_out_too``,
       ``test_with_no_room_for_a_round_the_last_set_timed_as_it_ships_is_written``,
       ``test_with_no_passing_fallback_the_empty_set_is_written``,
       ``test_a_fallback_that_the_rule_check_touched_is_not_the_set_timed``,
       ``test_the_report_names_the_round_that_timed_the_shipped_set``;
       ``tests/review2/test_shipped_set_timing.py``:
       ``test_the_set_written_is_a_set_timed_exactly_as_it_ships`` (every pruning of round 1's set by flagged or
       unconnected groups, with and without a passing fallback and room for a round) and
       ``test_a_pruned_fallback_is_timed_again_before_it_ships``; the reduced block with a marker on the group
       beside the hold-WNS endpoint's data net, where the pruned set read 5 fs less hold than round 1 and the
       report's 24 figures equal signoff's (flow/pruned_trial.py, runs/second_start/packet_buffer_reduced_pruned)
   * - 27
     - Five groups each estimated at 0.75 ps on endpoint E with a 4.0 ps budget, 3.75 ps in all. Extraction reads
       1.0 ps each, so round 1 fails at E. A fallback that keeps each group under a quarter of E's budget keeps all
       five and fails with it, and the rule that left out every group near a critical or clock net left none on the
       packet buffer, where every hot spot lies among 188 critical nets.
     - high
     - The fallback is drawn from the chosen groups by gain for each picosecond of the guard's estimated charge,
       each with the groups whose metal it lands on, while the summed charge at every endpoint stays within a
       quarter of its budget. It is non-empty wherever round 1 is, unless no group fits alone, which the report
       then states with the closest group's figures.
     - ``test_review_fallback_charge.py``: ``test_the_summed_charge_admits_one_group_of_the_five``,
       ``test_round_one_fails_at_e_and_the_fallback_passes_and_ships``,
       ``test_a_fallback_of_every_group_under_a_quarter_alone_fails_with_round_one``,
       ``test_a_group_enters_with_the_group_whose_metal_it_lands_on``,
       ``test_no_group_fits_and_the_note_gives_the_figures``, ``test_hold_charge_on_the_capture_clock_is_summed_too``;
       ``tests/review2/test_fallback_summed_charge.py``:
       ``test_five_groups_of_0_75_ps_on_an_endpoint_with_4_ps_of_budget``,
       ``test_summed_charge_of_the_fallback_stays_within_a_quarter_of_every_budget`` (150 drawn sets of groups on
       data, launch and capture clock nets), ``test_a_group_enters_with_the_chain_of_groups_that_it_lands_on``,
       ``test_round_one_fails_and_the_fallback_drawn_by_summed_charge_passes_and_ships``; open: the full-size run,
       where the fallback must be non-empty
   * - 28
     - ``apply`` builds a snapshot with instance power (1.5 minutes) and a timing context (2 minutes) and judges the
       rows (1 minute), then ``augment`` builds both again before selection (capped at 10 minutes) and a round
       (6 minutes). That is 25 minutes, about 32 with a second round, while the time bar timed ``augment`` alone, so
       the run most likely to need a back-out gets one round.
     - medium
     - ``augment --replay`` judges the rows in a stage of its own, on the snapshot and timing context that it builds
       anyway, and writes the fit report itself. The run's time runs from the start of the command to the written
       result, and the stage table covers the input checks and the replay. ``apply`` keeps the same judgement alone.
     - ``tests/review2/test_replay_in_session.py``:
       ``test_augment_judges_the_rows_on_its_own_snapshot_and_timing_context``,
       ``test_the_stage_table_runs_from_the_start_of_the_command_through_the_replay``,
       ``test_the_command_hands_augment_its_own_start_time_and_the_rows``,
       ``test_the_list_fits_the_unchanged_placement_and_nothing_floats``,
       ``test_a_row_lost_to_new_routing_takes_every_row_that_reached_its_net_through_it``,
       ``test_a_path_without_budget_skips_the_coupled_wires_with_the_net_named``,
       ``test_apply_judges_as_augment_does_and_runs_no_power_model_or_timing``;
       ``tests/unit/test_replay_run.py::test_the_run_time_starts_with_the_command``;
       ``tests/replay/test_gcd_replay.py``: ``test_augment_judges_the_rows_as_apply_does``,
       ``test_stage_times_run_from_the_start_of_the_command``; open: the stage times of the netlist-drop run, summed
       against 30 minutes
   * - 29
     - ``make full NUM_CORES=15`` in a fresh clone with an empty build folder stops within 30 seconds. The stage
       runner hands ORFS's make the goals do-yosys-canonicalize, do-yosys and do-1_synth in one call, and that make
       inherits the jobserver of ``make -j 3 full-compare``, so do-yosys starts before the canonical RTLIL exists.
       The release run of 1.0 built its start with a separate ``make -f flow/Makefile start`` first.
     - high
     - Each ORFS goal of a stage runs in a make of its own, in order, and MAKEFLAGS, MFLAGS and MAKELEVEL are left
       out of its environment, so no jobserver reaches it.
     - ``test_stage_runner.py::test_stage_targets_run_in_order_under_a_parallel_make``, which fails on the old
       runner, and ``test_stage_runner.py::test_flow_environment_drops_the_jobserver``

Budgets
-------

The first review put an even load of 1.6 W/mm² at about 22 mV a net and 4.7% combined in the interior under the bump
lattice, and found the 5% limit binding only where power is denser. The first full-size start read 211 mV combined
(30.2%) under the lattice, with the SRAMs drawing 34.4 of 57.5 mW at their placeholder power, which led to row 15.
Under pin feeds the specification's section Sizes and margins derives an expected worst of 12 to 23 mV combined
(1.8% to 3.2%), set by clock buffers on rail stubs beside the macros, so the 20% cut and the baseline are the binding
drop bars. The judged start reads 13.98 mV combined (2.0%), at the clock buffer clkbuf_4_14__f_port_clk
(runs/second_start/packet_buffer_start).
