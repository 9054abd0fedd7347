# The shadow free count is loaded in every cycle of RUN, also while the core
# sees the fab side stopped and its pointers jump, so the proof must fail.
s/^  assign core_takes_mutant = fab_view == RUN || fab_view == RESUME;$/  assign core_takes_mutant = core_state_next == RUN;/
