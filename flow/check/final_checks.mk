# Checks of the final netlists

