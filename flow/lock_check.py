# check a netlist against the shell lock without placing it; nextpnr --run runs this
import os

ctx.pack()
lock_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lock.py")
with open(lock_script) as script:
    exec(compile(script.read(), lock_script, "exec"), dict(globals(), __file__=lock_script))
