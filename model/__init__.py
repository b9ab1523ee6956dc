"""Reference models of the marostica-tm scheduler and packet path."""
