# Messages of the installed tools that the make files look for in their logs

# Synthesis with -like reports how many operators it built as the reference's choices file tells
SYNTH_LIKE_NOTE = FLOW-063
