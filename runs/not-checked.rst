===========
Not checked
===========

- No timing repair ran after placement in F1, so its setup and hold figures are those of an unrepaired tree.
- F1 was run stage by stage from a script with the committed stage scripts, not as one ``make signoff``, and its detailed route was capped at ten passes.
- The DRC deck ran on a sample of 94 of the die's 468 windows, as the command draws them.
- The landing check was run in parts on this session's commits, not end to end: the function groups on F1's commit, the four-state check and the bench after the last RTL edit, the chain of stage targets from a clean clone through the floorplan, the early sign-off on F1's placed database and the floorplan check's self-test on T1's placed database.
