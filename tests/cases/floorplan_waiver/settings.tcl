set start_utilization 0.14
