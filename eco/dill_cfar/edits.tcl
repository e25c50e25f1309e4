# Top ECO edits

# Round 1 (release 2.0) has no edit. The routed top meets every check at 5.714 ns, and its tightest
# paths are the queue reads, which take 5.6 ns from the SRAM's clock: 0.04 ns for bank 0 and
# 0.06 ns for bank 1 in make flat-timing (func at the slow corner). Their read registers are the
# domain's latest, at 2.00 ns against the earliest SRAM clock pin at 1.47 ns. Two edits that gave
# bank 0 more time were tried on this layout and left out: a buffer in front of its read
# registers' gate (0.08 to 0.16 ns more) and the middle buffer of their tree one size smaller
# (0.10 ns more). Each made those registers the latest by that much and spread the top's registers
# and SRAMs over 0.61 to 0.63 ns, against the limit of 0.6 ns. The round therefore routes and fills
# the start again and times it. Release 1.2's round (commit e0b0997) moved the output stream's
# gate up that release's tree.
