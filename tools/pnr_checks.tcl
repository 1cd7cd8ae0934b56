# Checks that end a placed level's check session
check_run -last {placement power_grid clocked timed}
