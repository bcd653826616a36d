# Tool commands of a speed grade, included by the Makefile

# Layout: runs a script of OpenROAD commands with the grade's constraints, whose folder FCP_CONSTRAINTS names
LAYOUT_GRADE = tools/layout_grade.sh
