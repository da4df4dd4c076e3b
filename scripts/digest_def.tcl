# writes a stage database as DEF, for the stage digests (scripts/digest.py)
read_db $env(DIGEST_DATABASE)
write_def $env(DIGEST_DEF)
