# Constraint coverage

# Report what no constraint reaches, so that the stage's log check stops on it.
check_setup -verbose
