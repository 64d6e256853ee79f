# Registers whose cones the ECO takes from the new netlist, one pattern a line
#
# Synthesis of the patched RTL builds the first carry-save row of the
# equalizer's sum again in another form, and sign-off's equivalence check
# leaves the next states of its bits 8 to 17 undecided against the release's
# gates. Their cones are therefore copied as well, so that the layout holds
# the new netlist's form.
u_equalizer.g_row[0].b[*
