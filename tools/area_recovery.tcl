set_opt_config -spend_slack 1
