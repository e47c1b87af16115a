def host_cases():
    return []
