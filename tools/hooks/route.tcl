set_effort high
