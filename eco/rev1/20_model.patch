--- a/model/bft_model.py
+++ b/model/bft_model.py
@@ -29,11 +29,60 @@
 # ---------------------------------------------------------------------------
 
 ID_BASE = 0xBF700000
+REVISION = 1
 SWEEPS_RESET = 4
 SCALE_RESET = 3
 SNR_RESET = svd.SNR_DEFAULT
 
 
+def id_value(taps):
+    """ID as the block reads it, REVISION in bits 7:4."""
+    return ID_BASE | (REVISION << 4) | taps
+
+
+# ---------------------------------------------------------------------------
+# Status
+# ---------------------------------------------------------------------------
+
+FIELD_ACTIVE = 1 << 0
+REFINE_BUSY = 1 << 1
+PACKET_PENDING = 1 << 2
+ABORTED = 1 << 8
+REFUSED = 1 << 9
+CFG_ERROR = 1 << 10
+OVERFLOW = 1 << 11
+DONE = 1 << 12
+STICKY = ABORTED | REFUSED | CFG_ERROR | OVERFLOW | DONE
+
+
+def packet_done(res_valid, res_ready, res_last):
+    """A packet's last beat is transferred at this clk_core edge."""
+    return bool(res_valid and res_ready and res_last)
+
+
+class Status:
+    """Sticky bits of STATUS, one clk_core edge at a time."""
+
+    def __init__(self):
+        self.sticky = 0
+
+    def reset(self):
+        """rst_core_n. A reset of the register domain alone keeps the bits."""
+        self.sticky = 0
+
+    def edge(self, events=0, written=None):
+        """events: sticky bits set at this edge; written: STATUS write data executed at it.
+
+        A set wins over a clear at the same edge.
+        """
+        cleared = 0 if written is None else written & STICKY
+        self.sticky = (self.sticky & ~cleared) | (events & STICKY)
+
+    def read(self, live=0):
+        """live: FIELD_ACTIVE, REFINE_BUSY and PACKET_PENDING as the core holds them."""
+        return self.sticky | (live & (FIELD_ACTIVE | REFINE_BUSY | PACKET_PENDING))
+
+
 # ---------------------------------------------------------------------------
 # Sorter
 # ---------------------------------------------------------------------------
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -212,6 +212,45 @@
     c.group("sorter and packet")
 
 
+def check_registers(c):
+    for taps in range(2, 9):
+        c.check(bft_model.id_value(taps) == 0xBF700010 | taps,
+                "ID for TAPS %d is %08x" % (taps, bft_model.id_value(taps)))
+
+    c.check(bft_model.packet_done(1, 1, 1), "last beat taken is not a packet end")
+    for beat in [(0, 1, 1), (1, 0, 1), (1, 1, 0), (0, 0, 1)]:
+        c.check(not bft_model.packet_done(*beat), "valid, ready, last %s ends a packet" % (beat,))
+
+    done = bft_model.DONE
+    status = bft_model.Status()
+    status.edge(events=done)
+    c.check(status.read() == done, "STATUS %08x after a last beat" % status.read())
+    status.edge(written=0)
+    status.edge(written=~done & 0xFFFFFFFF)
+    c.check(status.read() == done, "DONE cleared by a write of 0 to bit 12")
+    status.edge(written=done)
+    c.check(status.read() == 0, "DONE not cleared by a write of 1")
+    status.edge(events=done, written=done)
+    c.check(status.read() == done, "a clear at the edge of a last beat wins over the set")
+    status.edge(events=bft_model.OVERFLOW)
+    status.edge(written=0xFFFFFFFF)
+    c.check(status.read() == 0, "a write of all ones leaves STATUS %08x" % status.read())
+    status.edge(written=0xFFFFFFFF)
+    c.check(status.read(bft_model.PACKET_PENDING | bft_model.REFINE_BUSY) == 0x6, "live bits not read")
+
+    status.edge(events=done | bft_model.ABORTED)
+    status.reset()
+    c.check(status.read() == 0, "STATUS %08x after rst_core_n" % status.read())
+
+    # a STATUS write taken again after a reset of the register domain alone
+    status.edge(events=done)
+    status.edge(written=done)
+    status.edge(events=done)
+    status.edge(written=done)
+    c.check(status.read() == 0, "the repeated write keeps the second packet's DONE")
+    c.group("ID and STATUS")
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--wrong", action="store_true", help="compare against a transposed matrix")
@@ -221,6 +260,7 @@
     check_channel(c, args.wrong)
     check_svd(c)
     check_sorter_and_packet(c)
+    check_registers(c)
     print("all model checks passed")
 
 
